// Register port core half and write broadcaster
module srh_broadcaster (
    input  wire          clk_core,
    input  wire          rst_n,
    input  wire          rst_reg_n,
    input  wire          scan_en,

    input  wire          req_level,
    input  wire          req_write,
    input  wire [23:0]   req_addr,
    input  wire [31:0]   req_wdata,
    input  wire          req_phase,

    output reg           cpl_level,
    output reg           cpl_phase,
    output reg  [31:0]   cpl_rdata,

    output reg  [7:0]    cfg_issue,
    output reg  [7:0]    cfg_cancel,
    output wire [95:0]   cfg_data,
    input  wire [7:0]    cfg_placed,
    input  wire [7:0]    lane_cpl_valid,
    input  wire [255:0]  lane_cpl_data
);

    localparam [1:0] OP_WRITE = 2'd1;
    localparam [1:0] OP_READ = 2'd2;

    integer p;

    // Synchronize the request level and the register port reset
    wire req_seen;
    wire reg_running;

    srh_sync u_req_sync (
        .clk (clk_core),
        .d   (req_level),
        .q   (req_seen)
    );

    srh_sync u_reg_reset_sync (
        .clk (clk_core),
        .d   (rst_reg_n),
        .q   (reg_running)
    );

    // Decode the addressed pipes
    wire [3:0] select;
    reg  [7:0] target;

    assign select = req_addr[23:20];

    always @(*) begin
        for (p = 0; p < 8; p = p + 1)
            target[p] = ({28'd0, select} == p + 1) || (select == 4'd15);
    end

    // Accept and finish
    reg        armed_q;
    reg        busy_q;
    reg        read_q;
    reg  [7:0] pending_q;
    reg  [7:0] placed_q;
    reg  [7:0] outstanding_q;
    wire       pipes_idle;
    wire       accept;
    wire       finish;

    assign pipes_idle = ~|pending_q & ~|placed_q & ~|outstanding_q;

    // Hold off while a cancel is still on its way to the lanes, because a lane may place an
    // operation until the cancel reaches it, and that operation must count as outstanding.
    assign accept = armed_q & req_seen & ~busy_q & ~cpl_level & pipes_idle & reg_running & ~|cfg_cancel;
    assign finish = busy_q & pipes_idle;

    // The per-lane registers cfg_issue, cfg_cancel and placed_q stand between the lane's
    // descriptor retiming register and the central logic, which stands near x = 480 um on the
    // spine's centre line. That keeps every hop to a west column under about 350 um.

    always @(posedge clk_core) begin
        if (!rst_n) begin
            armed_q <= 1'b0;
            busy_q <= 1'b0;
            pending_q <= 8'd0;
            outstanding_q <= 8'd0;
            cfg_issue <= 8'd0;
            cfg_cancel <= 8'd0;
            placed_q <= 8'd0;
            cpl_level <= 1'b0;
        end else begin
            cfg_cancel <= {8{~reg_running}};
            placed_q <= cfg_placed;
            outstanding_q <= (outstanding_q | placed_q) & ~lane_cpl_valid;

            if (accept)
                cfg_issue <= target;
            else
                cfg_issue <= 8'd0;

            // Cancel what is not yet in a slot, and discard later completions
            if (!reg_running) begin
                armed_q <= 1'b0;
                busy_q <= 1'b0;
                pending_q <= 8'd0;
                cpl_level <= 1'b0;
            end else begin
                if (accept)
                    armed_q <= 1'b0;
                else if (!req_seen)
                    armed_q <= 1'b1;

                if (accept)
                    busy_q <= 1'b1;
                else if (finish)
                    busy_q <= 1'b0;

                if (accept)
                    pending_q <= target;
                else
                    pending_q <= pending_q & ~placed_q;

                if (finish)
                    cpl_level <= 1'b1;
                else if (!req_seen)
                    cpl_level <= 1'b0;
            end
        end
    end

    // Copy the operation on accept
    reg  [1:0]  op_q;
    reg  [19:0] offset_q;
    reg  [31:0] data_q;
    wire        operation_clk;

    srh_clock_gate u_operation_gate (
        .clk         (clk_core),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (operation_clk)
    );

    always @(posedge operation_clk) begin
        if (req_write)
            op_q <= OP_WRITE;
        else
            op_q <= OP_READ;
        offset_q <= req_addr[19:0];
        data_q <= req_wdata;
        read_q <= ~req_write;
        cpl_phase <= req_phase;
    end

    // Every lane reads this one register. It stands among the descriptor retiming registers,
    // which span about 300 um, so no lane is more than about 200 um from it.
    assign cfg_data = {op_q, 42'd0, offset_q, data_q};

    // Gather read data
    reg [31:0] returned;

    always @(*) begin
        returned = 32'd0;
        for (p = 0; p < 8; p = p + 1) begin
            if (lane_cpl_valid[p])
                returned = returned | lane_cpl_data[32 * p +: 32];
        end
    end

    always @(posedge clk_core) begin
        if (accept)
            cpl_rdata <= 32'd0;
        else if (busy_q && read_q)
            cpl_rdata <= cpl_rdata | returned;
    end

endmodule
