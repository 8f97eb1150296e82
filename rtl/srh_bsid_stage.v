// Binding-SID stage
module srh_bsid_stage (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           scan_en,

    input  wire           in_valid,
    input  wire           in_cfg,
    input  wire [23:0]    in_tag,
    input  wire [1:0]     in_status,
    input  wire [3:0]     in_count,
    input  wire [239:0]   in_stack,

    input  wire [127:0]   staging_row,
    input  wire           nest_drop,

    output wire [12:0]    bsid,
    output wire           check_valid,
    output wire           check_cfg,
    output wire [23:0]    check_tag,
    output wire [3:0]     check_count,
    output wire [239:0]   check_stack,
    output wire [11:0]    check_first,
    output wire           check_hit,
    output wire [127:0]   check_row,

    output reg            out_valid,
    output reg            out_cfg,
    output reg  [23:0]    out_tag,
    output reg  [1:0]     out_status,
    output reg  [3:0]     out_count,
    output reg  [239:0]   out_stack
);

    localparam CFG_NESTED = 18;
    localparam CFG_BSID   = 19;

    localparam STATUS_PUSH     = 2'd0;
    localparam STATUS_NESTING  = 2'd2;
    localparam STATUS_OVERFLOW = 2'd3;

    // BSID copy, {RANGE_ENABLE, BASE}
    reg [12:0] bsid_q;

    always @(posedge clk) begin
        if (!rst_n)
            bsid_q <= 13'd0;
        else if (in_cfg && in_tag[CFG_BSID])
            bsid_q <= in_tag[12:0];
    end

    assign bsid = bsid_q;

    // Compare labels below the count with the local range
    wire       in_live = in_valid & (in_status == STATUS_PUSH);
    reg [11:0] in_local;

    always @(*) begin : compare_labels
        integer p;
        for (p = 0; p < 12; p = p + 1)
            in_local[p] = in_live & bsid_q[12] & (p < in_count) &
                          (in_stack[20*p+8 +: 12] == bsid_q[11:0]);
    end

    // Address stage registers
    reg           address_valid_q;
    reg           address_cfg_q;
    reg  [23:0]   address_tag_q;
    reg  [1:0]    address_status_q;
    reg  [3:0]    address_count_q;
    reg  [239:0]  address_stack_q;
    reg  [11:0]   address_local_q;
    wire          address_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            address_valid_q <= 1'b0;
            address_cfg_q   <= 1'b0;
        end else begin
            address_valid_q <= in_valid;
            address_cfg_q   <= in_cfg;
        end
    end

    srh_clock_gate u_address_gate (
        .clk         (clk),
        .enable      (in_valid | in_cfg),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always @(posedge address_clk) begin
        address_tag_q    <= in_tag;
        address_status_q <= in_status;
        address_count_q  <= in_count;
        address_stack_q  <= in_stack;
        address_local_q  <= in_local;
    end

    // Find the first local label
    reg [11:0] first;
    reg [11:0] below;
    reg [7:0]  nested_address;
    wire       hit = |address_local_q;

    always @(*) begin : find_first
        integer p;
        integer k;
        for (p = 0; p < 12; p = p + 1) begin
            first[p] = address_local_q[p];
            below[p] = ~address_local_q[p];
            for (k = 0; k < p; k = k + 1) begin
                first[p] = first[p] & ~address_local_q[k];
                below[p] = below[p] & ~address_local_q[k];
            end
        end
    end

    // Address the nested list with the offset from the base
    always @(*) begin : select_offset
        integer p;
        nested_address = 8'd0;
        for (p = 0; p < 12; p = p + 1)
            nested_address = nested_address | ({8{first[p]}} & address_stack_q[20*p +: 8]);
    end

    wire         commit = address_cfg_q & address_tag_q[CFG_NESTED];
    wire [127:0] nested_row;

    srh_sram_256x128 u_nested (
        .clk        (clk),
        .enable     ((address_valid_q & hit) | commit),
        .write      (commit),
        .address    (nested_address | ({8{commit}} & address_tag_q[7:0])),
        .write_data (staging_row),
        .read_data  (nested_row)
    );

    // Count left after removing the binding SID
    wire [3:0] count_base = address_count_q - {3'd0, hit};

    // Smallest nested count that overflows: 7, or 14 - count once that is lower
    // For counts 7 to 12 the low three bits of 14 - count are 6 - count modulo 8.
    wire [2:0] overflow_limit = (address_count_q < 4'd7) ? 3'd7 : 3'd6 - address_count_q[2:0];

    // Merge stage registers
    reg           merge_valid_q;
    reg           merge_cfg_q;
    reg  [23:0]   merge_tag_q;
    reg  [1:0]    merge_status_q;
    reg  [3:0]    merge_count_q;
    reg  [239:0]  merge_stack_q;
    reg           merge_hit_q;
    reg  [11:0]   merge_first_q;
    reg  [11:0]   merge_below_q;
    reg  [2:0]    merge_limit_q;
    wire          merge_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            merge_valid_q <= 1'b0;
            merge_cfg_q   <= 1'b0;
        end else begin
            merge_valid_q <= address_valid_q;
            merge_cfg_q   <= address_cfg_q;
        end
    end

    srh_clock_gate u_merge_gate (
        .clk         (clk),
        .enable      (address_valid_q | address_cfg_q),
        .test_enable (scan_en),
        .gated_clk   (merge_clk)
    );

    always @(posedge merge_clk) begin
        merge_tag_q      <= address_tag_q;
        merge_status_q   <= address_status_q;
        merge_count_q    <= count_base;
        merge_stack_q    <= address_stack_q;
        merge_hit_q      <= hit;
        merge_first_q    <= first;
        merge_below_q    <= below;
        merge_limit_q    <= overflow_limit;
    end

    // Decode the nested count once
    wire [2:0] nested_count = nested_row[122:120];
    reg  [6:0] count_is;
    reg  [5:0] count_above;

    always @(*) begin : decode_count
        integer k;
        for (k = 0; k < 7; k = k + 1)
            count_is[k] = (nested_count == k[2:0]);
        for (k = 0; k < 6; k = k + 1)
            count_above[k] = (nested_count > k[2:0]);
    end

    // Overflow on a nested count of 7 or a new count over 12
    wire merge_live = merge_valid_q & (merge_status_q == STATUS_PUSH);
    wire overflow   = merge_hit_q & (nested_count >= merge_limit_q);
    wire kill       = merge_live & (overflow | nest_drop);

    // Splice the nested list into the stack
    // Positions at and above the new count need no mask: every stack holds zeros from its count up.
    reg [239:0] merged;

    always @(*) begin : splice
        integer p;
        integer k;
        reg [19:0] nested_pick;
        reg [19:0] shifted_pick;
        reg        is_nested;
        reg        take_old;
        reg        take_nested;
        reg        take_shifted;
        for (p = 0; p < 12; p = p + 1) begin
            nested_pick  = 20'd0;
            is_nested    = 1'b0;
            shifted_pick = 20'd0;
            for (k = 0; k < 6; k = k + 1) begin
                if (k <= p) begin
                    nested_pick = nested_pick | ({20{merge_first_q[p-k]}} & nested_row[20*k +: 20]);
                    is_nested   = is_nested | (merge_first_q[p-k] & count_above[k]);
                end
            end
            for (k = 0; k < 7; k = k + 1) begin
                if (p + 1 - k >= 0 && p + 1 - k < 12)
                    shifted_pick = shifted_pick | ({20{count_is[k]}} & merge_stack_q[20*(p+1-k) +: 20]);
            end

            // Fold the late kill into the three selects, which the last gate takes
            take_old     = merge_below_q[p] & ~kill;
            take_nested  = is_nested & ~kill;
            take_shifted = ~merge_below_q[p] & ~is_nested & ~kill;
            merged[20*p +: 20] = ({20{take_old}} & merge_stack_q[20*p +: 20]) |
                                 ({20{take_nested}} & nested_pick) |
                                 ({20{take_shifted}} & shifted_pick);
        end
    end

    // New count and status
    wire [3:0] merged_count = merge_count_q + {1'b0, {3{merge_hit_q}} & nested_count};

    reg [1:0] merged_status;

    always @(*) begin
        if (!merge_live)
            merged_status = merge_status_q;
        else if (overflow)
            merged_status = STATUS_OVERFLOW;
        else if (nest_drop)
            merged_status = STATUS_NESTING;
        else
            merged_status = STATUS_PUSH;
    end

    // Result registers
    wire result_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_cfg   <= 1'b0;
        end else begin
            out_valid <= merge_valid_q;
            out_cfg   <= merge_cfg_q;
        end
    end

    srh_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (merge_valid_q | merge_cfg_q),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk) begin
        out_tag    <= merge_tag_q;
        out_status <= merged_status;
        out_count  <= {4{~kill}} & merged_count;
        out_stack  <= merged;
    end

    // Result check taps
    assign check_valid = address_valid_q;
    assign check_cfg   = address_cfg_q;
    assign check_tag   = address_tag_q;
    assign check_count = address_count_q;
    assign check_stack = address_stack_q;
    assign check_first = first;
    assign check_hit   = merge_hit_q;
    assign check_row   = nested_row;

endmodule
