// List fetch
module srh_list_fetch (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           scan_en,

    input  wire           list_enable,
    input  wire           list_write,
    input  wire [7:0]     list_address,
    input  wire [255:0]   staging,

    input  wire           in_valid,
    input  wire           in_cfg,
    input  wire [23:0]    in_tag,
    input  wire           in_found,
    input  wire [31:0]    read_data,

    output reg            out_valid,
    output reg            out_cfg,
    output reg  [23:0]    out_tag,
    output reg  [1:0]     out_status,
    output reg  [3:0]     out_count,
    output reg  [239:0]   out_stack
);

    // List halves
    /* verilator lint_off UNUSEDSIGNAL */
    wire [127:0] low;
    wire [127:0] high;
    /* verilator lint_on UNUSEDSIGNAL */

    srh_sram_256x128 u_list_lo (
        .clk        (clk),
        .enable     (list_enable),
        .write      (list_write),
        .address    (list_address),
        .write_data (staging[127:0]),
        .read_data  (low)
    );

    srh_sram_256x128 u_list_hi (
        .clk        (clk),
        .enable     (list_enable),
        .write      (list_write),
        .address    (list_address),
        .write_data (staging[255:128]),
        .read_data  (high)
    );

    // Check the count
    wire [3:0]   count  = low[123:120];
    wire [239:0] labels = {high[119:0], low[119:0]};
    wire         live   = in_valid & in_found;
    wire         fits   = (count <= 4'd12);
    wire         keep   = live & fits;

    // Clear labels at and above the count
    reg [239:0] kept_labels;

    always @(*) begin : clear_labels
        integer p;
        for (p = 0; p < 12; p = p + 1)
            kept_labels[20*p +: 20] = {20{keep & (p < count)}} & labels[20*p +: 20];
    end

    // Stack registers
    wire stack_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_cfg   <= 1'b0;
        end else begin
            out_valid <= in_valid;
            out_cfg   <= in_cfg;
        end
    end

    srh_clock_gate u_stack_gate (
        .clk         (clk),
        .enable      (in_valid | in_cfg),
        .test_enable (scan_en),
        .gated_clk   (stack_clk)
    );

    // Read data rides in the stack of an operation
    always @(posedge stack_clk) begin
        out_tag    <= in_tag;
        out_status <= {in_found & ~fits, ~in_found | ~fits};
        out_count  <= {4{keep}} & count;
        out_stack  <= kept_labels | {208'd0, read_data};
    end

endmodule
