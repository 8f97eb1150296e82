// Core reset tree
module srh_reset_tree (
    input  wire       clk_core,
    input  wire       rst_n,
    output wire [7:0] pipe_rst_n,
    output wire [7:0] west_rst_n,
    output wire [7:0] retime_rst_n,
    output wire [7:0] result_rst_n,
    output wire [7:0] east_rst_n,
    output wire       broadcast_rst_n
);

    // The synchronizer that feeds this tree stands in the east strip beside the stack_valid gates,
    // so every leaf is three registers from it. On the spine's centre line, level 1 stands at
    // x = 460 um (west branch) and x = 700 um (east branch), and level 2 at x = 160, 420 and
    // 720 um. Each leaf stands beside the registers it clears. No hop is over about 350 um.
    // Registers of equal input here must be kept apart by synthesis.

    integer p;

    reg root_west_q;
    reg root_east_q;

    reg branch_west_q;
    reg branch_middle_q;
    reg branch_east_q;

    reg [7:0] pipe_q;
    reg [7:0] west_q;
    reg [7:0] retime_q;
    reg [7:0] result_q;
    reg [7:0] east_q;
    reg       broadcast_q;

    // Level 1
    always @(posedge clk_core) begin
        root_west_q <= rst_n;
        root_east_q <= rst_n;
    end

    // Level 2
    always @(posedge clk_core) begin
        branch_west_q <= root_west_q;
        branch_middle_q <= root_west_q;
        branch_east_q <= root_east_q;
    end

    // Leaves, by column of the pipe (p % 4) from west to east
    always @(posedge clk_core) begin
        for (p = 0; p < 8; p = p + 1) begin
            west_q[p] <= branch_west_q;
            east_q[p] <= branch_east_q;

            if (p % 4 < 2)
                retime_q[p] <= branch_west_q;
            else
                retime_q[p] <= branch_middle_q;

            if (p % 4 == 0)
                pipe_q[p] <= branch_west_q;
            else if (p % 4 == 3)
                pipe_q[p] <= branch_east_q;
            else
                pipe_q[p] <= branch_middle_q;

            if (p % 4 == 0)
                result_q[p] <= branch_middle_q;
            else
                result_q[p] <= branch_east_q;
        end

        broadcast_q <= branch_middle_q;
    end

    assign pipe_rst_n = pipe_q;
    assign west_rst_n = west_q;
    assign retime_rst_n = retime_q;
    assign result_rst_n = result_q;
    assign east_rst_n = east_q;
    assign broadcast_rst_n = broadcast_q;

endmodule
