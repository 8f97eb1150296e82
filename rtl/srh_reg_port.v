// Register port, clk_reg half
module srh_reg_port (
    input  wire         clk_reg,
    input  wire         rst_reg_n,
    input  wire         rst_core_n,
    input  wire         scan_en,

    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [23:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,

    output reg          req_level,
    output reg          req_write,
    output reg  [23:0]  req_addr,
    output reg  [31:0]  req_wdata,
    output reg          req_phase,

    input  wire         cpl_level,
    input  wire         cpl_phase,
    input  wire [31:0]  cpl_rdata
);

    // Equal to the default of srh_pipe
    localparam [7:0] BSID_STAGES = 8'd2;
    localparam [23:0] ID_CODE = 24'h535248;

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] PASSED = 2'd1;
    localparam [1:0] WITHDRAWN = 2'd2;
    localparam [1:0] ACKED = 2'd3;

    // Synchronize both resets and the completion level
    wire rst_n;
    wire core_running;
    wire cpl_seen;

    srh_reset_sync u_reset_sync (
        .clk        (clk_reg),
        .rst_n      (rst_reg_n),
        .rst_n_sync (rst_n)
    );

    srh_sync u_core_reset_sync (
        .clk (clk_reg),
        .d   (rst_core_n),
        .q   (core_running)
    );

    srh_sync u_cpl_sync (
        .clk (clk_reg),
        .d   (cpl_level),
        .q   (cpl_seen)
    );

    // Decode the address
    wire [3:0]  select;
    wire [19:0] offset;
    wire        to_spine;
    wire        to_pipe;
    wire        to_all;
    wire        pass;

    assign select = reg_addr[23:20];
    assign offset = reg_addr[19:0];
    assign to_spine = select == 4'd0;
    assign to_pipe = (select != 4'd0) && (select <= 4'd8);
    assign to_all = select == 4'd15;
    assign pass = to_pipe || (to_all && reg_write);

    // Answer the spine registers
    reg         core_reset_q;
    reg  [31:0] local_rdata;
    wire        clear_core_reset;

    always @(*) begin
        local_rdata = 32'd0;
        if (to_spine && !reg_write && offset == 20'h0)
            local_rdata = {ID_CODE, BSID_STAGES};
        if (to_spine && !reg_write && offset == 20'h1)
            local_rdata = {31'd0, core_reset_q};
    end

    // Handshake
    reg  [1:0]  state_q;
    reg         ack_q;
    reg  [31:0] rdata_q;
    wire        accept;
    wire        take;

    assign accept = (state_q == IDLE) && reg_req && core_running && !cpl_seen;
    assign take = (state_q == PASSED) && cpl_seen && (cpl_phase == req_phase);
    assign clear_core_reset = accept && to_spine && reg_write && offset == 20'h1 && reg_wdata[0];

    always @(posedge clk_reg) begin
        if (!rst_n) begin
            state_q <= IDLE;
            req_level <= 1'b0;
            req_phase <= 1'b0;
            ack_q <= 1'b0;
        end else begin
            case (state_q)
                IDLE: begin
                    if (accept && pass) begin
                        state_q <= PASSED;
                        req_level <= 1'b1;
                        req_phase <= ~req_phase;
                    end else if (accept) begin
                        state_q <= ACKED;
                        ack_q <= 1'b1;
                    end
                end

                // Withdraw a request from a core in reset, and answer it once the reset ends
                PASSED: begin
                    if (take) begin
                        state_q <= ACKED;
                        req_level <= 1'b0;
                        ack_q <= 1'b1;
                    end else if (!core_running) begin
                        state_q <= WITHDRAWN;
                        req_level <= 1'b0;
                    end
                end

                WITHDRAWN: begin
                    if (core_running) begin
                        state_q <= ACKED;
                        ack_q <= 1'b1;
                    end
                end

                default: begin
                    if (!reg_req) begin
                        state_q <= IDLE;
                        ack_q <= 1'b0;
                    end
                end
            endcase
        end
    end

    always @(posedge clk_reg) begin
        if (!rst_n)
            core_reset_q <= 1'b0;
        else if (!core_running)
            core_reset_q <= 1'b1;
        else if (clear_core_reset)
            core_reset_q <= 1'b0;
    end

    // Read data
    always @(posedge clk_reg) begin
        if (accept && !pass)
            rdata_q <= local_rdata;
        else if (take)
            rdata_q <= cpl_rdata;
        else if (state_q == WITHDRAWN)
            rdata_q <= 32'd0;
    end

    // Hold the operation for the core half while the request level is 1
    wire held_clk;

    srh_clock_gate u_held_gate (
        .clk         (clk_reg),
        .enable      (accept && pass),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk) begin
        req_write <= reg_write;
        req_addr <= reg_addr;
        if (reg_write)
            req_wdata <= reg_wdata;
        else
            req_wdata <= 32'd0;
    end

    // Drop the acknowledge as soon as the own reset asserts
    assign reg_ack = ack_q & rst_n;
    assign reg_rdata = rdata_q & {32{reg_ack}};

endmodule
