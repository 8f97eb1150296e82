// Portlaw-SRH top with spine
module srh_top (
    input  wire          clk_core,
    input  wire          clk_reg,
    input  wire          rst_core_n,
    input  wire          rst_reg_n,
    input  wire          scan_en,
    input  wire [69:0]   scan_in,
    output wire [69:0]   scan_out,

    input  wire [7:0]    desc_valid,
    input  wire [767:0]  desc_data,

    output wire [7:0]    stack_valid,
    output wire [191:0]  stack_tag,
    output wire [15:0]   stack_status,
    output wire [31:0]   stack_count,
    output wire [1919:0] stack_labels,

    input  wire          reg_req,
    input  wire          reg_write,
    input  wire [23:0]   reg_addr,
    input  wire [31:0]   reg_wdata,
    output wire          reg_ack,
    output wire [31:0]   reg_rdata
);

    // Core reset synchronizer and tree
    wire       core_rst_n_sync;
    wire [7:0] pipe_rst_n;
    wire [7:0] west_rst_n;
    wire [7:0] retime_rst_n;
    wire [7:0] result_rst_n;
    wire [7:0] east_rst_n;
    wire       broadcast_rst_n;

    // Stands in the east strip, because its output also gates stack_valid at the pins
    srh_reset_sync u_core_reset_sync (
        .clk        (clk_core),
        .rst_n      (rst_core_n),
        .rst_n_sync (core_rst_n_sync)
    );

    srh_reset_tree u_reset_tree (
        .clk_core        (clk_core),
        .rst_n           (core_rst_n_sync),
        .pipe_rst_n      (pipe_rst_n),
        .west_rst_n      (west_rst_n),
        .retime_rst_n    (retime_rst_n),
        .result_rst_n    (result_rst_n),
        .east_rst_n      (east_rst_n),
        .broadcast_rst_n (broadcast_rst_n)
    );

    // Register port
    wire        req_level;
    wire        req_write;
    wire [23:0] req_addr;
    wire [31:0] req_wdata;
    wire        req_phase;
    wire        cpl_level;
    wire        cpl_phase;
    wire [31:0] cpl_rdata;

    srh_reg_port u_reg_port (
        .clk_reg    (clk_reg),
        .rst_reg_n  (rst_reg_n),
        .rst_core_n (rst_core_n),
        .scan_en    (scan_en),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .req_level  (req_level),
        .req_write  (req_write),
        .req_addr   (req_addr),
        .req_wdata  (req_wdata),
        .req_phase  (req_phase),
        .cpl_level  (cpl_level),
        .cpl_phase  (cpl_phase),
        .cpl_rdata  (cpl_rdata)
    );

    // Lane and partition buses
    wire [7:0]    cfg_issue;
    wire [7:0]    cfg_cancel;
    wire [95:0]   cfg_data;
    wire [7:0]    lane_cpl_valid;
    wire [255:0]  lane_cpl_data;
    wire [7:0]    pipe_in_valid;
    wire [7:0]    pipe_in_cfg;
    wire [767:0]  pipe_in_data;
    wire [7:0]    pipe_out_valid;
    wire [7:0]    pipe_out_cfg;
    wire [191:0]  pipe_out_tag;
    wire [15:0]   pipe_out_status;
    wire [31:0]   pipe_out_count;
    wire [1919:0] pipe_out_stack;
    wire [7:0]    east_valid;

    // Write broadcaster
    srh_broadcaster u_broadcast (
        .clk_core       (clk_core),
        .rst_n          (broadcast_rst_n),
        .rst_reg_n      (rst_reg_n),
        .scan_en        (scan_en),
        .req_level      (req_level),
        .req_write      (req_write),
        .req_addr       (req_addr),
        .req_wdata      (req_wdata),
        .req_phase      (req_phase),
        .cpl_level      (cpl_level),
        .cpl_phase      (cpl_phase),
        .cpl_rdata      (cpl_rdata),
        .cfg_issue      (cfg_issue),
        .cfg_cancel     (cfg_cancel),
        .cfg_data       (cfg_data),
        .cfg_placed     (pipe_in_cfg),
        .lane_cpl_valid (lane_cpl_valid),
        .lane_cpl_data  (lane_cpl_data)
    );

    // Lanes, one per pipe
    srh_spine_lane u_lane0 (
        .clk_core        (clk_core),
        .scan_en         (scan_en),
        .west_rst_n      (west_rst_n[0]),
        .retime_rst_n    (retime_rst_n[0]),
        .result_rst_n    (result_rst_n[0]),
        .east_rst_n      (east_rst_n[0]),
        .desc_valid      (desc_valid[0]),
        .desc_data       (desc_data[95:0]),
        .cfg_issue       (cfg_issue[0]),
        .cfg_cancel      (cfg_cancel[0]),
        .cfg_data        (cfg_data),
        .pipe_in_valid   (pipe_in_valid[0]),
        .pipe_in_cfg     (pipe_in_cfg[0]),
        .pipe_in_data    (pipe_in_data[95:0]),
        .pipe_out_valid  (pipe_out_valid[0]),
        .pipe_out_cfg    (pipe_out_cfg[0]),
        .pipe_out_tag    (pipe_out_tag[23:0]),
        .pipe_out_status (pipe_out_status[1:0]),
        .pipe_out_count  (pipe_out_count[3:0]),
        .pipe_out_stack  (pipe_out_stack[239:0]),
        .cpl_valid       (lane_cpl_valid[0]),
        .cpl_data        (lane_cpl_data[31:0]),
        .east_valid      (east_valid[0]),
        .stack_tag       (stack_tag[23:0]),
        .stack_status    (stack_status[1:0]),
        .stack_count     (stack_count[3:0]),
        .stack_labels    (stack_labels[239:0])
    );

    srh_spine_lane u_lane1 (
        .clk_core        (clk_core),
        .scan_en         (scan_en),
        .west_rst_n      (west_rst_n[1]),
        .retime_rst_n    (retime_rst_n[1]),
        .result_rst_n    (result_rst_n[1]),
        .east_rst_n      (east_rst_n[1]),
        .desc_valid      (desc_valid[1]),
        .desc_data       (desc_data[191:96]),
        .cfg_issue       (cfg_issue[1]),
        .cfg_cancel      (cfg_cancel[1]),
        .cfg_data        (cfg_data),
        .pipe_in_valid   (pipe_in_valid[1]),
        .pipe_in_cfg     (pipe_in_cfg[1]),
        .pipe_in_data    (pipe_in_data[191:96]),
        .pipe_out_valid  (pipe_out_valid[1]),
        .pipe_out_cfg    (pipe_out_cfg[1]),
        .pipe_out_tag    (pipe_out_tag[47:24]),
        .pipe_out_status (pipe_out_status[3:2]),
        .pipe_out_count  (pipe_out_count[7:4]),
        .pipe_out_stack  (pipe_out_stack[479:240]),
        .cpl_valid       (lane_cpl_valid[1]),
        .cpl_data        (lane_cpl_data[63:32]),
        .east_valid      (east_valid[1]),
        .stack_tag       (stack_tag[47:24]),
        .stack_status    (stack_status[3:2]),
        .stack_count     (stack_count[7:4]),
        .stack_labels    (stack_labels[479:240])
    );

    srh_spine_lane u_lane2 (
        .clk_core        (clk_core),
        .scan_en         (scan_en),
        .west_rst_n      (west_rst_n[2]),
        .retime_rst_n    (retime_rst_n[2]),
        .result_rst_n    (result_rst_n[2]),
        .east_rst_n      (east_rst_n[2]),
        .desc_valid      (desc_valid[2]),
        .desc_data       (desc_data[287:192]),
        .cfg_issue       (cfg_issue[2]),
        .cfg_cancel      (cfg_cancel[2]),
        .cfg_data        (cfg_data),
        .pipe_in_valid   (pipe_in_valid[2]),
        .pipe_in_cfg     (pipe_in_cfg[2]),
        .pipe_in_data    (pipe_in_data[287:192]),
        .pipe_out_valid  (pipe_out_valid[2]),
        .pipe_out_cfg    (pipe_out_cfg[2]),
        .pipe_out_tag    (pipe_out_tag[71:48]),
        .pipe_out_status (pipe_out_status[5:4]),
        .pipe_out_count  (pipe_out_count[11:8]),
        .pipe_out_stack  (pipe_out_stack[719:480]),
        .cpl_valid       (lane_cpl_valid[2]),
        .cpl_data        (lane_cpl_data[95:64]),
        .east_valid      (east_valid[2]),
        .stack_tag       (stack_tag[71:48]),
        .stack_status    (stack_status[5:4]),
        .stack_count     (stack_count[11:8]),
        .stack_labels    (stack_labels[719:480])
    );

    srh_spine_lane u_lane3 (
        .clk_core        (clk_core),
        .scan_en         (scan_en),
        .west_rst_n      (west_rst_n[3]),
        .retime_rst_n    (retime_rst_n[3]),
        .result_rst_n    (result_rst_n[3]),
        .east_rst_n      (east_rst_n[3]),
        .desc_valid      (desc_valid[3]),
        .desc_data       (desc_data[383:288]),
        .cfg_issue       (cfg_issue[3]),
        .cfg_cancel      (cfg_cancel[3]),
        .cfg_data        (cfg_data),
        .pipe_in_valid   (pipe_in_valid[3]),
        .pipe_in_cfg     (pipe_in_cfg[3]),
        .pipe_in_data    (pipe_in_data[383:288]),
        .pipe_out_valid  (pipe_out_valid[3]),
        .pipe_out_cfg    (pipe_out_cfg[3]),
        .pipe_out_tag    (pipe_out_tag[95:72]),
        .pipe_out_status (pipe_out_status[7:6]),
        .pipe_out_count  (pipe_out_count[15:12]),
        .pipe_out_stack  (pipe_out_stack[959:720]),
        .cpl_valid       (lane_cpl_valid[3]),
        .cpl_data        (lane_cpl_data[127:96]),
        .east_valid      (east_valid[3]),
        .stack_tag       (stack_tag[95:72]),
        .stack_status    (stack_status[7:6]),
        .stack_count     (stack_count[15:12]),
        .stack_labels    (stack_labels[959:720])
    );

    srh_spine_lane u_lane4 (
        .clk_core        (clk_core),
        .scan_en         (scan_en),
        .west_rst_n      (west_rst_n[4]),
        .retime_rst_n    (retime_rst_n[4]),
        .result_rst_n    (result_rst_n[4]),
        .east_rst_n      (east_rst_n[4]),
        .desc_valid      (desc_valid[4]),
        .desc_data       (desc_data[479:384]),
        .cfg_issue       (cfg_issue[4]),
        .cfg_cancel      (cfg_cancel[4]),
        .cfg_data        (cfg_data),
        .pipe_in_valid   (pipe_in_valid[4]),
        .pipe_in_cfg     (pipe_in_cfg[4]),
        .pipe_in_data    (pipe_in_data[479:384]),
        .pipe_out_valid  (pipe_out_valid[4]),
        .pipe_out_cfg    (pipe_out_cfg[4]),
        .pipe_out_tag    (pipe_out_tag[119:96]),
        .pipe_out_status (pipe_out_status[9:8]),
        .pipe_out_count  (pipe_out_count[19:16]),
        .pipe_out_stack  (pipe_out_stack[1199:960]),
        .cpl_valid       (lane_cpl_valid[4]),
        .cpl_data        (lane_cpl_data[159:128]),
        .east_valid      (east_valid[4]),
        .stack_tag       (stack_tag[119:96]),
        .stack_status    (stack_status[9:8]),
        .stack_count     (stack_count[19:16]),
        .stack_labels    (stack_labels[1199:960])
    );

    srh_spine_lane u_lane5 (
        .clk_core        (clk_core),
        .scan_en         (scan_en),
        .west_rst_n      (west_rst_n[5]),
        .retime_rst_n    (retime_rst_n[5]),
        .result_rst_n    (result_rst_n[5]),
        .east_rst_n      (east_rst_n[5]),
        .desc_valid      (desc_valid[5]),
        .desc_data       (desc_data[575:480]),
        .cfg_issue       (cfg_issue[5]),
        .cfg_cancel      (cfg_cancel[5]),
        .cfg_data        (cfg_data),
        .pipe_in_valid   (pipe_in_valid[5]),
        .pipe_in_cfg     (pipe_in_cfg[5]),
        .pipe_in_data    (pipe_in_data[575:480]),
        .pipe_out_valid  (pipe_out_valid[5]),
        .pipe_out_cfg    (pipe_out_cfg[5]),
        .pipe_out_tag    (pipe_out_tag[143:120]),
        .pipe_out_status (pipe_out_status[11:10]),
        .pipe_out_count  (pipe_out_count[23:20]),
        .pipe_out_stack  (pipe_out_stack[1439:1200]),
        .cpl_valid       (lane_cpl_valid[5]),
        .cpl_data        (lane_cpl_data[191:160]),
        .east_valid      (east_valid[5]),
        .stack_tag       (stack_tag[143:120]),
        .stack_status    (stack_status[11:10]),
        .stack_count     (stack_count[23:20]),
        .stack_labels    (stack_labels[1439:1200])
    );

    srh_spine_lane u_lane6 (
        .clk_core        (clk_core),
        .scan_en         (scan_en),
        .west_rst_n      (west_rst_n[6]),
        .retime_rst_n    (retime_rst_n[6]),
        .result_rst_n    (result_rst_n[6]),
        .east_rst_n      (east_rst_n[6]),
        .desc_valid      (desc_valid[6]),
        .desc_data       (desc_data[671:576]),
        .cfg_issue       (cfg_issue[6]),
        .cfg_cancel      (cfg_cancel[6]),
        .cfg_data        (cfg_data),
        .pipe_in_valid   (pipe_in_valid[6]),
        .pipe_in_cfg     (pipe_in_cfg[6]),
        .pipe_in_data    (pipe_in_data[671:576]),
        .pipe_out_valid  (pipe_out_valid[6]),
        .pipe_out_cfg    (pipe_out_cfg[6]),
        .pipe_out_tag    (pipe_out_tag[167:144]),
        .pipe_out_status (pipe_out_status[13:12]),
        .pipe_out_count  (pipe_out_count[27:24]),
        .pipe_out_stack  (pipe_out_stack[1679:1440]),
        .cpl_valid       (lane_cpl_valid[6]),
        .cpl_data        (lane_cpl_data[223:192]),
        .east_valid      (east_valid[6]),
        .stack_tag       (stack_tag[167:144]),
        .stack_status    (stack_status[13:12]),
        .stack_count     (stack_count[27:24]),
        .stack_labels    (stack_labels[1679:1440])
    );

    srh_spine_lane u_lane7 (
        .clk_core        (clk_core),
        .scan_en         (scan_en),
        .west_rst_n      (west_rst_n[7]),
        .retime_rst_n    (retime_rst_n[7]),
        .result_rst_n    (result_rst_n[7]),
        .east_rst_n      (east_rst_n[7]),
        .desc_valid      (desc_valid[7]),
        .desc_data       (desc_data[767:672]),
        .cfg_issue       (cfg_issue[7]),
        .cfg_cancel      (cfg_cancel[7]),
        .cfg_data        (cfg_data),
        .pipe_in_valid   (pipe_in_valid[7]),
        .pipe_in_cfg     (pipe_in_cfg[7]),
        .pipe_in_data    (pipe_in_data[767:672]),
        .pipe_out_valid  (pipe_out_valid[7]),
        .pipe_out_cfg    (pipe_out_cfg[7]),
        .pipe_out_tag    (pipe_out_tag[191:168]),
        .pipe_out_status (pipe_out_status[15:14]),
        .pipe_out_count  (pipe_out_count[31:28]),
        .pipe_out_stack  (pipe_out_stack[1919:1680]),
        .cpl_valid       (lane_cpl_valid[7]),
        .cpl_data        (lane_cpl_data[255:224]),
        .east_valid      (east_valid[7]),
        .stack_tag       (stack_tag[191:168]),
        .stack_status    (stack_status[15:14]),
        .stack_count     (stack_count[31:28]),
        .stack_labels    (stack_labels[1919:1680])
    );

    // Partitions
    srh_pipe u_pipe0 (
        .clk_core   (clk_core),
        .rst_n      (pipe_rst_n[0]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[7:0]),
        .scan_out   (scan_out[7:0]),
        .in_valid   (pipe_in_valid[0]),
        .in_cfg     (pipe_in_cfg[0]),
        .in_data    (pipe_in_data[95:0]),
        .out_valid  (pipe_out_valid[0]),
        .out_cfg    (pipe_out_cfg[0]),
        .out_tag    (pipe_out_tag[23:0]),
        .out_status (pipe_out_status[1:0]),
        .out_count  (pipe_out_count[3:0]),
        .out_stack  (pipe_out_stack[239:0])
    );

    srh_pipe u_pipe1 (
        .clk_core   (clk_core),
        .rst_n      (pipe_rst_n[1]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[15:8]),
        .scan_out   (scan_out[15:8]),
        .in_valid   (pipe_in_valid[1]),
        .in_cfg     (pipe_in_cfg[1]),
        .in_data    (pipe_in_data[191:96]),
        .out_valid  (pipe_out_valid[1]),
        .out_cfg    (pipe_out_cfg[1]),
        .out_tag    (pipe_out_tag[47:24]),
        .out_status (pipe_out_status[3:2]),
        .out_count  (pipe_out_count[7:4]),
        .out_stack  (pipe_out_stack[479:240])
    );

    srh_pipe u_pipe2 (
        .clk_core   (clk_core),
        .rst_n      (pipe_rst_n[2]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[23:16]),
        .scan_out   (scan_out[23:16]),
        .in_valid   (pipe_in_valid[2]),
        .in_cfg     (pipe_in_cfg[2]),
        .in_data    (pipe_in_data[287:192]),
        .out_valid  (pipe_out_valid[2]),
        .out_cfg    (pipe_out_cfg[2]),
        .out_tag    (pipe_out_tag[71:48]),
        .out_status (pipe_out_status[5:4]),
        .out_count  (pipe_out_count[11:8]),
        .out_stack  (pipe_out_stack[719:480])
    );

    srh_pipe u_pipe3 (
        .clk_core   (clk_core),
        .rst_n      (pipe_rst_n[3]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[31:24]),
        .scan_out   (scan_out[31:24]),
        .in_valid   (pipe_in_valid[3]),
        .in_cfg     (pipe_in_cfg[3]),
        .in_data    (pipe_in_data[383:288]),
        .out_valid  (pipe_out_valid[3]),
        .out_cfg    (pipe_out_cfg[3]),
        .out_tag    (pipe_out_tag[95:72]),
        .out_status (pipe_out_status[7:6]),
        .out_count  (pipe_out_count[15:12]),
        .out_stack  (pipe_out_stack[959:720])
    );

    srh_pipe u_pipe4 (
        .clk_core   (clk_core),
        .rst_n      (pipe_rst_n[4]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[39:32]),
        .scan_out   (scan_out[39:32]),
        .in_valid   (pipe_in_valid[4]),
        .in_cfg     (pipe_in_cfg[4]),
        .in_data    (pipe_in_data[479:384]),
        .out_valid  (pipe_out_valid[4]),
        .out_cfg    (pipe_out_cfg[4]),
        .out_tag    (pipe_out_tag[119:96]),
        .out_status (pipe_out_status[9:8]),
        .out_count  (pipe_out_count[19:16]),
        .out_stack  (pipe_out_stack[1199:960])
    );

    srh_pipe u_pipe5 (
        .clk_core   (clk_core),
        .rst_n      (pipe_rst_n[5]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[47:40]),
        .scan_out   (scan_out[47:40]),
        .in_valid   (pipe_in_valid[5]),
        .in_cfg     (pipe_in_cfg[5]),
        .in_data    (pipe_in_data[575:480]),
        .out_valid  (pipe_out_valid[5]),
        .out_cfg    (pipe_out_cfg[5]),
        .out_tag    (pipe_out_tag[143:120]),
        .out_status (pipe_out_status[11:10]),
        .out_count  (pipe_out_count[23:20]),
        .out_stack  (pipe_out_stack[1439:1200])
    );

    srh_pipe u_pipe6 (
        .clk_core   (clk_core),
        .rst_n      (pipe_rst_n[6]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[55:48]),
        .scan_out   (scan_out[55:48]),
        .in_valid   (pipe_in_valid[6]),
        .in_cfg     (pipe_in_cfg[6]),
        .in_data    (pipe_in_data[671:576]),
        .out_valid  (pipe_out_valid[6]),
        .out_cfg    (pipe_out_cfg[6]),
        .out_tag    (pipe_out_tag[167:144]),
        .out_status (pipe_out_status[13:12]),
        .out_count  (pipe_out_count[27:24]),
        .out_stack  (pipe_out_stack[1679:1440])
    );

    srh_pipe u_pipe7 (
        .clk_core   (clk_core),
        .rst_n      (pipe_rst_n[7]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[63:56]),
        .scan_out   (scan_out[63:56]),
        .in_valid   (pipe_in_valid[7]),
        .in_cfg     (pipe_in_cfg[7]),
        .in_data    (pipe_in_data[767:672]),
        .out_valid  (pipe_out_valid[7]),
        .out_cfg    (pipe_out_cfg[7]),
        .out_tag    (pipe_out_tag[191:168]),
        .out_status (pipe_out_status[15:14]),
        .out_count  (pipe_out_count[31:28]),
        .out_stack  (pipe_out_stack[1919:1680])
    );

    // Gate stack_valid with the synchronizer, which falls with the reset even with the clock stopped
    assign stack_valid = east_valid & {8{core_rst_n_sync}};

    // Tie the spine's scan chains until scan insertion
    assign scan_out[69:64] = 6'd0;

endmodule
