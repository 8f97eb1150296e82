// Pipe partition
module srh_pipe #(
    parameter BSID_STAGES = 2
) (
    input  wire           clk_core,
    input  wire           rst_n,
    input  wire           scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]     scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]     scan_out,

    input  wire           in_valid,
    input  wire           in_cfg,
    input  wire [95:0]    in_data,

    output wire           out_valid,
    output wire           out_cfg,
    output wire [23:0]    out_tag,
    output wire [1:0]     out_status,
    output wire [3:0]     out_count,
    output wire [239:0]   out_stack
);

    // Chains are stitched after synthesis
    assign scan_out = 8'd0;

    // Configuration
    wire          op_valid;
    wire [95:0]   op_data;
    wire [23:0]   op_tag;
    wire          enable;
    wire [255:0]  staging;
    wire [31:0]   read_data;
    wire [12:0]   bsid;

    // Policy match
    wire          policy_valid;
    wire          policy_cfg;
    wire [23:0]   policy_tag;
    wire          policy_found;
    wire [5:0]    policy_selector;
    wire [111:0]  policy_paths;

    srh_policy_match u_match (
        .clk          (clk_core),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .in_valid     (in_valid),
        .in_cfg       (in_cfg),
        .in_data      (in_data),
        .op_valid     (op_valid),
        .op_data      (op_data),
        .op_tag       (op_tag),
        .enable       (enable),
        .staging_row  (staging[127:0]),
        .out_valid    (policy_valid),
        .out_cfg      (policy_cfg),
        .out_tag      (policy_tag),
        .out_found    (policy_found),
        .out_selector (policy_selector),
        .out_paths    (policy_paths)
    );

    // Path selection
    wire          list_enable;
    wire          list_write;
    wire [7:0]    list_address;
    wire          path_valid;
    wire          path_cfg;
    wire [23:0]   path_tag;
    wire          path_found;

    srh_path_select u_select (
        .clk          (clk_core),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .in_valid     (policy_valid),
        .in_cfg       (policy_cfg),
        .in_tag       (policy_tag),
        .in_found     (policy_found),
        .in_selector  (policy_selector),
        .in_paths     (policy_paths),
        .list_enable  (list_enable),
        .list_write   (list_write),
        .list_address (list_address),
        .out_valid    (path_valid),
        .out_cfg      (path_cfg),
        .out_tag      (path_tag),
        .out_found    (path_found)
    );

    srh_pipe_config u_config (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .op_valid  (op_valid),
        .op_data   (op_data),
        .op_tag    (op_tag),
        .read_cfg  (path_cfg),
        .read_tag  (path_tag),
        .bsid      (bsid),
        .read_data (read_data),
        .enable    (enable),
        .staging   (staging)
    );

    // List fetch
    wire          fetch_valid;
    wire          fetch_cfg;
    wire [23:0]   fetch_tag;
    wire [1:0]    fetch_status;
    wire [3:0]    fetch_count;
    wire [239:0]  fetch_stack;

    srh_list_fetch u_fetch (
        .clk          (clk_core),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .list_enable  (list_enable),
        .list_write   (list_write),
        .list_address (list_address),
        .staging      (staging),
        .in_valid     (path_valid),
        .in_cfg       (path_cfg),
        .in_tag       (path_tag),
        .in_found     (path_found),
        .read_data    (read_data),
        .out_valid    (fetch_valid),
        .out_cfg      (fetch_cfg),
        .out_tag      (fetch_tag),
        .out_status   (fetch_status),
        .out_count    (fetch_count),
        .out_stack    (fetch_stack)
    );

    // Binding-SID stage 1
    wire          first_drop;
    wire          first_valid;
    wire          first_cfg;
    wire [23:0]   first_tag;
    wire [1:0]    first_status;
    wire [3:0]    first_count;
    wire [239:0]  first_stack;

    // Result check taps of the last stage
    wire          check_valid;
    wire          check_cfg;
    wire [23:0]   check_tag;
    wire [3:0]    check_count;
    wire [239:0]  check_stack;
    wire [11:0]   check_first;
    wire          check_hit;
    wire [127:0]  check_row;
    wire          nest_drop;

    /* verilator lint_off UNUSEDSIGNAL */
    wire          stage1_check_valid;
    wire          stage1_check_cfg;
    wire [23:0]   stage1_check_tag;
    wire [3:0]    stage1_check_count;
    wire [239:0]  stage1_check_stack;
    wire [11:0]   stage1_check_first;
    wire          stage1_check_hit;
    wire [127:0]  stage1_check_row;
    /* verilator lint_on UNUSEDSIGNAL */

    srh_bsid_stage u_bsid1 (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .in_valid    (fetch_valid),
        .in_cfg      (fetch_cfg),
        .in_tag      (fetch_tag),
        .in_status   (fetch_status),
        .in_count    (fetch_count),
        .in_stack    (fetch_stack),
        .staging_row (staging[127:0]),
        .nest_drop   (first_drop),
        .bsid        (bsid),
        .check_valid (stage1_check_valid),
        .check_cfg   (stage1_check_cfg),
        .check_tag   (stage1_check_tag),
        .check_count (stage1_check_count),
        .check_stack (stage1_check_stack),
        .check_first (stage1_check_first),
        .check_hit   (stage1_check_hit),
        .check_row   (stage1_check_row),
        .out_valid   (first_valid),
        .out_cfg     (first_cfg),
        .out_tag     (first_tag),
        .out_status  (first_status),
        .out_count   (first_count),
        .out_stack   (first_stack)
    );

    // Binding-SID stage 2, or stage 1 straight to the output
    generate
        if (BSID_STAGES == 2) begin : g_stage2
            /* verilator lint_off UNUSEDSIGNAL */
            wire [12:0] stage2_bsid;
            /* verilator lint_on UNUSEDSIGNAL */

            srh_bsid_stage u_bsid2 (
                .clk         (clk_core),
                .rst_n       (rst_n),
                .scan_en     (scan_en),
                .in_valid    (first_valid),
                .in_cfg      (first_cfg),
                .in_tag      (first_tag),
                .in_status   (first_status),
                .in_count    (first_count),
                .in_stack    (first_stack),
                .staging_row (staging[127:0]),
                .nest_drop   (nest_drop),
                .bsid        (stage2_bsid),
                .check_valid (check_valid),
                .check_cfg   (check_cfg),
                .check_tag   (check_tag),
                .check_count (check_count),
                .check_stack (check_stack),
                .check_first (check_first),
                .check_hit   (check_hit),
                .check_row   (check_row),
                .out_valid   (out_valid),
                .out_cfg     (out_cfg),
                .out_tag     (out_tag),
                .out_status  (out_status),
                .out_count   (out_count),
                .out_stack   (out_stack)
            );

            assign first_drop = 1'b0;
        end else begin : g_stage1_last
            assign check_valid = stage1_check_valid;
            assign check_cfg   = stage1_check_cfg;
            assign check_tag   = stage1_check_tag;
            assign check_count = stage1_check_count;
            assign check_stack = stage1_check_stack;
            assign check_first = stage1_check_first;
            assign check_hit   = stage1_check_hit;
            assign check_row   = stage1_check_row;
            assign first_drop  = nest_drop;

            assign out_valid  = first_valid;
            assign out_cfg    = first_cfg;
            assign out_tag    = first_tag;
            assign out_status = first_status;
            assign out_count  = first_count;
            assign out_stack  = first_stack;
        end
    endgenerate

    // Result check
    srh_result_check u_check (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .address_valid (check_valid),
        .address_cfg   (check_cfg),
        .address_tag   (check_tag),
        .address_count (check_count),
        .address_stack (check_stack),
        .address_first (check_first),
        .merge_hit     (check_hit),
        .merge_row     (check_row),
        .nest_drop     (nest_drop)
    );

endmodule
