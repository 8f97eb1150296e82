// Policy match
module srh_policy_match (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           scan_en,

    input  wire           in_valid,
    input  wire           in_cfg,
    input  wire [95:0]    in_data,

    output wire           op_valid,
    output wire [95:0]    op_data,
    input  wire [23:0]    op_tag,
    input  wire           enable,
    input  wire [127:0]   staging_row,

    output reg            out_valid,
    output reg            out_cfg,
    output reg  [23:0]    out_tag,
    output reg            out_found,
    output reg  [5:0]     out_selector,
    output reg  [111:0]   out_paths
);

    localparam CFG_KEY0    = 13;
    localparam CFG_KEY1    = 14;
    localparam CFG_POLICY0 = 15;
    localparam CFG_POLICY1 = 16;

    // Input registers
    reg          input_valid_q;
    reg          input_cfg_q;
    reg  [95:0]  input_data_q;
    wire         input_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            input_valid_q <= 1'b0;
            input_cfg_q   <= 1'b0;
        end else begin
            input_valid_q <= in_valid;
            input_cfg_q   <= in_cfg;
        end
    end

    srh_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (in_valid | in_cfg),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always @(posedge input_clk) begin
        input_data_q <= in_data;
    end

    assign op_valid = input_cfg_q;
    assign op_data  = input_data_q;

    // Fold color and endpoint into the set
    wire [31:0] color     = input_data_q[95:64];
    wire [23:0] endpoint  = input_data_q[63:40];
    wire [15:0] flow_hash = input_data_q[39:24];

    wire [7:0] set = color[31:24] ^ color[23:16] ^ color[15:8] ^ color[7:0] ^
                     endpoint[23:16] ^ endpoint[15:8] ^ endpoint[7:0];

    wire [5:0] selector = flow_hash[5:0] ^ flow_hash[11:6] ^ {2'b00, flow_hash[15:12]};

    // Lookup registers
    reg          lookup_valid_q;
    reg          lookup_cfg_q;
    reg  [7:0]   lookup_set_q;
    reg  [31:0]  lookup_color_q;
    reg  [23:0]  lookup_endpoint_q;
    reg  [5:0]   lookup_selector_q;
    reg  [23:0]  lookup_tag_q;
    reg          lookup_found_q;
    wire         lookup_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            lookup_valid_q <= 1'b0;
            lookup_cfg_q   <= 1'b0;
        end else begin
            lookup_valid_q <= input_valid_q;
            lookup_cfg_q   <= input_cfg_q;
        end
    end

    srh_clock_gate u_lookup_gate (
        .clk         (clk),
        .enable      (input_valid_q | input_cfg_q),
        .test_enable (scan_en),
        .gated_clk   (lookup_clk)
    );

    // Take the commit row as the set of an operation
    always @(posedge lookup_clk) begin
        lookup_set_q      <= input_cfg_q ? op_tag[7:0] : set;
        lookup_color_q    <= color;
        lookup_endpoint_q <= endpoint;
        lookup_selector_q <= selector;
        lookup_tag_q      <= input_cfg_q ? op_tag : input_data_q[23:0];
        lookup_found_q    <= enable;
    end

    // Read keys and policy rows, or write one of them
    wire lookup_read = lookup_valid_q & lookup_found_q;

    wire write_key0    = lookup_cfg_q & lookup_tag_q[CFG_KEY0];
    wire write_key1    = lookup_cfg_q & lookup_tag_q[CFG_KEY1];
    wire write_policy0 = lookup_cfg_q & lookup_tag_q[CFG_POLICY0];
    wire write_policy1 = lookup_cfg_q & lookup_tag_q[CFG_POLICY1];

    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0]  key0;
    wire [63:0]  key1;
    /* verilator lint_on UNUSEDSIGNAL */
    /* verilator lint_off UNUSEDSIGNAL */
    wire [127:0] policy0;
    wire [127:0] policy1;
    /* verilator lint_on UNUSEDSIGNAL */

    srh_sram_256x64 u_key_way0 (
        .clk        (clk),
        .enable     (lookup_read | write_key0),
        .write      (write_key0),
        .address    (lookup_set_q),
        .write_data (staging_row[63:0]),
        .read_data  (key0)
    );

    srh_sram_256x64 u_key_way1 (
        .clk        (clk),
        .enable     (lookup_read | write_key1),
        .write      (write_key1),
        .address    (lookup_set_q),
        .write_data (staging_row[63:0]),
        .read_data  (key1)
    );

    srh_sram_256x128 u_row_way0 (
        .clk        (clk),
        .enable     (lookup_read | write_policy0),
        .write      (write_policy0),
        .address    (lookup_set_q),
        .write_data (staging_row),
        .read_data  (policy0)
    );

    srh_sram_256x128 u_row_way1 (
        .clk        (clk),
        .enable     (lookup_read | write_policy1),
        .write      (write_policy1),
        .address    (lookup_set_q),
        .write_data (staging_row),
        .read_data  (policy1)
    );

    // Compare registers
    reg          compare_valid_q;
    reg          compare_cfg_q;
    reg  [31:0]  compare_color_q;
    reg  [23:0]  compare_endpoint_q;
    reg  [5:0]   compare_selector_q;
    reg  [23:0]  compare_tag_q;
    reg          compare_found_q;
    wire         compare_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            compare_valid_q <= 1'b0;
            compare_cfg_q   <= 1'b0;
        end else begin
            compare_valid_q <= lookup_valid_q;
            compare_cfg_q   <= lookup_cfg_q;
        end
    end

    srh_clock_gate u_compare_gate (
        .clk         (clk),
        .enable      (lookup_valid_q | lookup_cfg_q),
        .test_enable (scan_en),
        .gated_clk   (compare_clk)
    );

    always @(posedge compare_clk) begin
        compare_color_q    <= lookup_color_q;
        compare_endpoint_q <= lookup_endpoint_q;
        compare_selector_q <= lookup_selector_q;
        compare_tag_q      <= lookup_tag_q;
        compare_found_q    <= lookup_found_q;
    end

    // Compare keys, way 0 first
    wire compare_read = compare_valid_q & compare_found_q;

    wire hit0 = compare_read & key0[63] &
                (key0[55:24] == compare_color_q) & (key0[23:0] == compare_endpoint_q);
    wire hit1 = compare_read & key1[63] &
                (key1[55:24] == compare_color_q) & (key1[23:0] == compare_endpoint_q);

    wire take1 = hit1 & ~hit0;

    // Keep the fields that path selection uses, with the weight sums added beside the key compare
    // Fields: valid, last, sum of weights 0 to 2, sum of weights 0 and 1, lists 3 to 0, weight 0.
    /* verilator lint_off UNUSEDSIGNAL */
    function [55:0] path_fields;
        input [63:0] path;
        reg   [6:0]  first_two;
        reg   [7:0]  first_three;
        begin
            first_two   = {1'b0, path[5:0]} + {1'b0, path[19:14]};
            first_three = {1'b0, first_two} + {2'b00, path[33:28]};
            path_fields = {path[63], path[61:60], first_three, first_two,
                           path[55:48], path[41:34], path[27:20], path[13:6], path[5:0]};
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    wire [111:0] paths0 = {path_fields(policy0[127:64]), path_fields(policy0[63:0])};
    wire [111:0] paths1 = {path_fields(policy1[127:64]), path_fields(policy1[63:0])};

    // Policy registers
    wire policy_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_cfg   <= 1'b0;
        end else begin
            out_valid <= compare_valid_q;
            out_cfg   <= compare_cfg_q;
        end
    end

    srh_clock_gate u_policy_gate (
        .clk         (clk),
        .enable      (compare_valid_q | compare_cfg_q),
        .test_enable (scan_en),
        .gated_clk   (policy_clk)
    );

    always @(posedge policy_clk) begin
        out_tag      <= compare_tag_q;
        out_found    <= hit0 | hit1;
        out_selector <= compare_selector_q;
        out_paths    <= ({112{hit0}} & paths0) | ({112{take1}} & paths1);
    end

endmodule
