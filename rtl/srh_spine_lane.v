// Spine lane of one pipe
module srh_spine_lane (
    input  wire         clk_core,
    input  wire         scan_en,
    input  wire         west_rst_n,
    input  wire         retime_rst_n,
    input  wire         result_rst_n,
    input  wire         east_rst_n,

    input  wire         desc_valid,
    input  wire [95:0]  desc_data,

    input  wire         cfg_issue,
    input  wire         cfg_cancel,
    input  wire [95:0]  cfg_data,

    output wire         pipe_in_valid,
    output wire         pipe_in_cfg,
    output wire [95:0]  pipe_in_data,

    input  wire         pipe_out_valid,
    input  wire         pipe_out_cfg,
    input  wire [23:0]  pipe_out_tag,
    input  wire [1:0]   pipe_out_status,
    input  wire [3:0]   pipe_out_count,
    input  wire [239:0] pipe_out_stack,

    output wire         cpl_valid,
    output wire [31:0]  cpl_data,

    output wire         east_valid,
    output wire [23:0]  stack_tag,
    output wire [1:0]   stack_status,
    output wire [3:0]   stack_count,
    output wire [239:0] stack_labels
);

    // West pin register, in the west strip
    reg         west_valid_q;
    reg  [95:0] west_data_q;
    wire        west_clk;

    srh_clock_gate u_west_gate (
        .clk         (clk_core),
        .enable      (desc_valid),
        .test_enable (scan_en),
        .gated_clk   (west_clk)
    );

    always @(posedge clk_core) begin
        if (!west_rst_n)
            west_valid_q <= 1'b0;
        else
            west_valid_q <= desc_valid;
    end

    always @(posedge west_clk) begin
        west_data_q <= desc_data;
    end

    // Descriptor retiming, halfway to the partition
    reg         retime_valid_q;
    reg         retime_cfg_q;
    reg  [95:0] retime_data_q;
    reg         cfg_pending_q;
    wire        place;
    wire        retime_clk;

    // Place a pending operation in a slot that the west register left idle. A cancel wins,
    // so that no operation enters a slot after the broadcaster has dropped it.
    assign place = cfg_pending_q & ~west_valid_q & ~cfg_cancel;

    srh_clock_gate u_retime_gate (
        .clk         (clk_core),
        .enable      (west_valid_q | place),
        .test_enable (scan_en),
        .gated_clk   (retime_clk)
    );

    always @(posedge clk_core) begin
        if (!retime_rst_n) begin
            retime_valid_q <= 1'b0;
            retime_cfg_q <= 1'b0;
            cfg_pending_q <= 1'b0;
        end else begin
            retime_valid_q <= west_valid_q;
            retime_cfg_q <= place;
            if (cfg_cancel | place)
                cfg_pending_q <= 1'b0;
            else if (cfg_issue)
                cfg_pending_q <= 1'b1;
        end
    end

    always @(posedge retime_clk) begin
        if (west_valid_q)
            retime_data_q <= west_data_q;
        else
            retime_data_q <= cfg_data;
    end

    assign pipe_in_valid = retime_valid_q;
    assign pipe_in_cfg = retime_cfg_q;
    assign pipe_in_data = retime_data_q;

    // Result retiming, halfway to the east strip
    reg          result_valid_q;
    reg          result_cfg_q;
    reg  [23:0]  result_tag_q;
    reg  [1:0]   result_status_q;
    reg  [3:0]   result_count_q;
    reg  [239:0] result_stack_q;
    wire         result_clk;

    srh_clock_gate u_result_gate (
        .clk         (clk_core),
        .enable      (pipe_out_valid | pipe_out_cfg),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge clk_core) begin
        if (!result_rst_n) begin
            result_valid_q <= 1'b0;
            result_cfg_q <= 1'b0;
        end else begin
            result_valid_q <= pipe_out_valid;
            result_cfg_q <= pipe_out_cfg;
        end
    end

    always @(posedge result_clk) begin
        result_tag_q <= pipe_out_tag;
        result_status_q <= pipe_out_status;
        result_count_q <= pipe_out_count;
        result_stack_q <= pipe_out_stack;
    end

    // Completions stop here and go to the broadcaster
    assign cpl_valid = result_cfg_q;
    assign cpl_data = result_stack_q[31:0];

    // East pin register, in the east strip
    reg          east_valid_q;
    reg  [23:0]  east_tag_q;
    reg  [1:0]   east_status_q;
    reg  [3:0]   east_count_q;
    reg  [239:0] east_labels_q;
    wire         east_clk;

    srh_clock_gate u_east_gate (
        .clk         (clk_core),
        .enable      (result_valid_q),
        .test_enable (scan_en),
        .gated_clk   (east_clk)
    );

    always @(posedge clk_core) begin
        if (!east_rst_n)
            east_valid_q <= 1'b0;
        else
            east_valid_q <= result_valid_q;
    end

    always @(posedge east_clk) begin
        east_tag_q <= result_tag_q;
        east_status_q <= result_status_q;
        east_count_q <= result_count_q;
        east_labels_q <= result_stack_q;
    end

    assign east_valid = east_valid_q;
    assign stack_tag = east_tag_q;
    assign stack_status = east_status_q;
    assign stack_count = east_count_q;
    assign stack_labels = east_labels_q;

endmodule
