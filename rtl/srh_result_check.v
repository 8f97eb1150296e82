// Result check after the last binding-SID stage
module srh_result_check (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           scan_en,

    input  wire           address_valid,
    input  wire           address_cfg,
    input  wire [23:0]    address_tag,
    input  wire [3:0]     address_count,
    input  wire [239:0]   address_stack,
    input  wire [11:0]    address_first,

    input  wire           merge_hit,
    input  wire [127:0]   merge_row,

    output wire           nest_drop
);

    localparam CFG_BSID = 19;

    // BSID copy, {RANGE_ENABLE, BASE}
    reg [12:0] bsid_q;

    always @(posedge clk) begin
        if (!rst_n)
            bsid_q <= 13'd0;
        else if (address_cfg && address_tag[CFG_BSID])
            bsid_q <= address_tag[12:0];
    end

    // Look for local labels that the merge keeps
    reg [11:0] kept_local;

    always @(*) begin : compare_kept
        integer p;
        for (p = 0; p < 12; p = p + 1)
            kept_local[p] = address_valid & bsid_q[12] & (p < address_count) & ~address_first[p] &
                            (address_stack[20*p+8 +: 12] == bsid_q[11:0]);
    end

    reg        kept_left_q;
    reg [12:0] merge_bsid_q;
    wire       check_clk;

    srh_clock_gate u_check_gate (
        .clk         (clk),
        .enable      (address_valid | address_cfg),
        .test_enable (scan_en),
        .gated_clk   (check_clk)
    );

    // Carry the copy with the slot, which keeps its fan-out off the merge
    always @(posedge check_clk) begin
        kept_left_q  <= |kept_local;
        merge_bsid_q <= bsid_q;
    end

    // Look for local labels in the nested list
    wire [2:0] nested_count = merge_row[122:120];
    reg  [5:0] nested_local;

    always @(*) begin : compare_nested
        integer k;
        for (k = 0; k < 6; k = k + 1)
            nested_local[k] = merge_bsid_q[12] & (nested_count > k[2:0]) &
                              (merge_row[20*k+8 +: 12] == merge_bsid_q[11:0]);
    end

    assign nest_drop = kept_left_q | (merge_hit & |nested_local);

endmodule
