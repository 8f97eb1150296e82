// Pipe registers and operation decode
module srh_pipe_config (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           scan_en,

    input  wire           op_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [95:0]    op_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [23:0]    op_tag,

    input  wire           read_cfg,
    input  wire [23:0]    read_tag,
    input  wire [12:0]    bsid,
    output wire [31:0]    read_data,

    output wire           enable,
    output wire [255:0]   staging
);

    localparam CFG_KEY0        = 13;
    localparam CFG_KEY1        = 14;
    localparam CFG_POLICY0     = 15;
    localparam CFG_POLICY1     = 16;
    localparam CFG_LIST        = 17;
    localparam CFG_NESTED      = 18;
    localparam CFG_BSID        = 19;
    localparam CFG_READ_ENABLE = 20;
    localparam CFG_READ_BSID   = 21;
    localparam CFG_READ_STAGE  = 22;

    // Split the operation
    wire [1:0]  op     = op_data[95:94];
    wire [19:0] offset = op_data[51:32];
    wire [31:0] data   = op_data[31:0];

    wire is_write = op_valid & (op == 2'd1);
    wire is_read  = op_valid & (op == 2'd2);

    wire at_control = (offset == 20'h00000);
    wire at_bsid    = (offset == 20'h00001);
    wire at_stage   = (offset[19:3] == 17'h00001);
    wire at_commit  = (offset == 20'h00010);

    // Decode a commit by table
    wire       commit = is_write & at_commit;
    wire [2:0] table_index = data[10:8];

    // Encode the operation for the tag field
    reg [23:0] encoded;

    always @(*) begin
        encoded                  = 24'd0;
        encoded[CFG_KEY0]        = commit & (table_index == 3'd0);
        encoded[CFG_KEY1]        = commit & (table_index == 3'd1);
        encoded[CFG_POLICY0]     = commit & (table_index == 3'd2);
        encoded[CFG_POLICY1]     = commit & (table_index == 3'd3);
        encoded[CFG_LIST]        = commit & (table_index == 3'd4);
        encoded[CFG_NESTED]      = commit & (table_index == 3'd5);
        encoded[CFG_BSID]        = is_write & at_bsid;
        encoded[CFG_READ_ENABLE] = is_read & at_control;
        encoded[CFG_READ_BSID]   = is_read & at_bsid;
        encoded[CFG_READ_STAGE]  = is_read & at_stage;
        encoded[12:0]            = ({13{at_commit}} & {5'd0, data[7:0]}) |
                                   ({13{at_bsid}} & {data[16], data[11:0]}) |
                                   ({13{at_stage}} & {10'd0, offset[2:0]});
    end

    assign op_tag = encoded;

    // CONTROL
    reg enable_q;

    always @(posedge clk) begin
        if (!rst_n)
            enable_q <= 1'b0;
        else if (is_write && at_control)
            enable_q <= data[0];
    end

    assign enable = enable_q;

    // Staging register, one gated word per STAGE register
    genvar word;

    generate
        for (word = 0; word < 8; word = word + 1) begin : g_stage
            localparam [2:0] INDEX = word;

            reg  [31:0] data_q;
            wire        word_clk;

            srh_clock_gate u_gate (
                .clk         (clk),
                .enable      (is_write & at_stage & (offset[2:0] == INDEX)),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk) begin
                data_q <= data;
            end

            assign staging[32*word +: 32] = data_q;
        end
    endgenerate

    // Read data for the list fetch cycle
    wire read_enable = read_cfg & read_tag[CFG_READ_ENABLE];
    wire read_bsid   = read_cfg & read_tag[CFG_READ_BSID];
    wire read_stage  = read_cfg & read_tag[CFG_READ_STAGE];

    assign read_data = ({32{read_enable}} & {31'd0, enable_q}) |
                       ({32{read_bsid}} & {15'd0, bsid[12], 4'd0, bsid[11:0]}) |
                       ({32{read_stage}} & staging[32*read_tag[2:0] +: 32]);

endmodule
