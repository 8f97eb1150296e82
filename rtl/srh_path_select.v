// Path selection
module srh_path_select (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           scan_en,

    input  wire           in_valid,
    input  wire           in_cfg,
    input  wire [23:0]    in_tag,
    input  wire           in_found,
    input  wire [5:0]     in_selector,
    input  wire [111:0]   in_paths,

    output wire           list_enable,
    output wire           list_write,
    output wire [7:0]     list_address,

    output reg            out_valid,
    output reg            out_cfg,
    output reg  [23:0]    out_tag,
    output reg            out_found
);

    localparam CFG_LIST = 17;

    // Choose a segment list of one path by weight
    function [7:0] weighted_list;
        input [54:0] fields;
        input [5:0]  selector;
        reg   [1:0]  last;
        reg   [3:0]  below;
        reg   [3:0]  chosen;
        begin
            last = fields[54:53];

            // Entries below last whose running sum holds the selector
            below[0] = (last > 2'd0) & (selector < fields[5:0]);
            below[1] = (last > 2'd1) & ({1'b0, selector} < fields[44:38]);
            below[2] = (last > 2'd2) & ({2'b00, selector} < fields[52:45]);
            below[3] = 1'b0;

            // First of them, else entry last
            chosen[0] = below[0] | (~|below & (last == 2'd0));
            chosen[1] = ~below[0] & (below[1] | (~|below & (last == 2'd1)));
            chosen[2] = ~below[0] & ~below[1] & (below[2] | (~|below & (last == 2'd2)));
            chosen[3] = ~|below & (last == 2'd3);

            weighted_list = ({8{chosen[0]}} & fields[13:6]) |
                            ({8{chosen[1]}} & fields[21:14]) |
                            ({8{chosen[2]}} & fields[29:22]) |
                            ({8{chosen[3]}} & fields[37:30]);
        end
    endfunction

    // Active path if valid, else backup
    wire active_valid = in_paths[111];
    wire backup_valid = in_paths[55];
    wire found        = in_found & (active_valid | backup_valid);

    wire [7:0] active_list = weighted_list(in_paths[110:56], in_selector);
    wire [7:0] backup_list = weighted_list(in_paths[54:0], in_selector);
    wire [7:0] list_index  = active_valid ? active_list : backup_list;

    // Address the list halves, or write them
    wire commit = in_cfg & in_tag[CFG_LIST];

    assign list_enable  = (in_valid & found) | commit;
    assign list_write   = commit;
    assign list_address = ({8{in_valid}} & list_index) | ({8{commit}} & in_tag[7:0]);

    // Path registers
    wire path_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_cfg   <= 1'b0;
        end else begin
            out_valid <= in_valid;
            out_cfg   <= in_cfg;
        end
    end

    srh_clock_gate u_path_gate (
        .clk         (clk),
        .enable      (in_valid | in_cfg),
        .test_enable (scan_en),
        .gated_clk   (path_clk)
    );

    always @(posedge path_clk) begin
        out_tag   <= in_tag;
        out_found <= found;
    end

endmodule
