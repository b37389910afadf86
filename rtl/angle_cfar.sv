// Angle CFAR extractor top level

module angle_cfar (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        fclk,
    input  logic        frst_n,

    input  logic        desc_valid,
    input  logic [31:0] desc_data,
    output logic        desc_ready,

    output logic        gth_req_valid,
    output logic [15:0] gth_req_addr,
    input  logic        gth_req_ready,
    input  logic        gth_rd_valid,
    input  logic [31:0] gth_rd_data,
    output logic        gth_rd_credit,

    output logic        tgt_valid,
    output logic [63:0] tgt_data,
    output logic        tgt_last,
    input  logic        tgt_ready,

    input  logic        ahb_sel,
    input  logic [11:0] ahb_addr,
    input  logic [1:0]  ahb_trans,
    input  logic        ahb_write,
    input  logic [2:0]  ahb_size,
    input  logic [31:0] ahb_wdata,
    input  logic        ahb_ready,
    output logic [31:0] ahb_rdata,
    output logic        ahb_readyout,
    output logic        ahb_resp,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [19:0] scan_in,
    output logic [19:0] scan_out
);

    // Resets

    logic       sync_rst_n;
    logic       core_rst_n;
    logic [3:0] engine_rst_n;

    reset_sync u_rst_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (sync_rst_n)
    );

    // Release the top's core logic with the engines, three edges after rst_n.
    reset_register u_core_rst (
        .clk         (clk),
        .rst_n       (sync_rst_n),
        .test_mode   (test_mode),
        .test_rst_n  (rst_n),
        .stage_rst_n (core_rst_n)
    );

    reset_register u_engine_rst0 (
        .clk         (clk),
        .rst_n       (sync_rst_n),
        .test_mode   (test_mode),
        .test_rst_n  (rst_n),
        .stage_rst_n (engine_rst_n[0])
    );

    reset_register u_engine_rst1 (
        .clk         (clk),
        .rst_n       (sync_rst_n),
        .test_mode   (test_mode),
        .test_rst_n  (rst_n),
        .stage_rst_n (engine_rst_n[1])
    );

    reset_register u_engine_rst2 (
        .clk         (clk),
        .rst_n       (sync_rst_n),
        .test_mode   (test_mode),
        .test_rst_n  (rst_n),
        .stage_rst_n (engine_rst_n[2])
    );

    reset_register u_engine_rst3 (
        .clk         (clk),
        .rst_n       (sync_rst_n),
        .test_mode   (test_mode),
        .test_rst_n  (rst_n),
        .stage_rst_n (engine_rst_n[3])
    );

    // Registers and clock crossing

    logic        fabric_enable;
    logic [1:0]  fabric_guard;
    logic [2:0]  fabric_train;
    logic [15:0] fabric_scale;
    logic [15:0] fabric_stride;
    logic [8:0]  status_queue_level;
    logic        status_busy;
    logic        status_core_ready;
    logic [31:0] status_detections;
    logic [31:0] status_targets;

    logic        core_enable;
    logic [1:0]  core_guard;
    logic [2:0]  core_train;
    logic [15:0] core_scale;
    logic [15:0] core_stride;
    logic [8:0]  queue_level;
    logic        busy;
    logic [31:0] detections;
    logic [31:0] targets;

    ahb_regs u_ahb_regs (
        .fclk               (fclk),
        .frst_n             (frst_n),
        .ahb_sel            (ahb_sel),
        .ahb_addr           (ahb_addr),
        .ahb_trans          (ahb_trans),
        .ahb_write          (ahb_write),
        .ahb_size           (ahb_size),
        .ahb_wdata          (ahb_wdata),
        .ahb_ready          (ahb_ready),
        .ahb_rdata          (ahb_rdata),
        .ahb_readyout       (ahb_readyout),
        .ahb_resp           (ahb_resp),
        .ctrl_enable        (fabric_enable),
        .cfar_guard         (fabric_guard),
        .cfar_train         (fabric_train),
        .cfar_scale         (fabric_scale),
        .stride             (fabric_stride),
        .status_queue_level (status_queue_level),
        .status_busy        (status_busy),
        .status_core_ready  (status_core_ready),
        .status_detections  (status_detections),
        .status_targets     (status_targets)
    );

    cfg_sync u_cfg_sync (
        .fclk               (fclk),
        .frst_n             (frst_n),
        .clk                (clk),
        .rst_n              (core_rst_n),
        .test_enable        (scan_en),
        .fabric_enable      (fabric_enable),
        .fabric_guard       (fabric_guard),
        .fabric_train       (fabric_train),
        .fabric_scale       (fabric_scale),
        .fabric_stride      (fabric_stride),
        .core_enable        (core_enable),
        .core_guard         (core_guard),
        .core_train         (core_train),
        .core_scale         (core_scale),
        .core_stride        (core_stride),
        .queue_level        (queue_level),
        .busy               (busy),
        .detections         (detections),
        .targets            (targets),
        .status_queue_level (status_queue_level),
        .status_busy        (status_busy),
        .status_core_ready  (status_core_ready),
        .status_detections  (status_detections),
        .status_targets     (status_targets)
    );

    // Descriptor queue

    logic        head_valid;
    logic [31:0] head_data;
    logic        pop;

    desc_queue u_desc_queue (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .enable     (core_enable),
        .desc_valid (desc_valid),
        .desc_data  (desc_data),
        .desc_ready (desc_ready),
        .head_valid (head_valid),
        .head_data  (head_data),
        .pop        (pop),
        .level      (queue_level)
    );

    // Gather and dispatch

    logic        alloc_ready;
    logic [6:0]  alloc_tag;
    logic        alloc;
    logic        reserve_ready;
    logic        reserve;
    logic [1:0]  reserve_engine;
    logic [15:0] reserve_base;
    logic [15:0] reserve_stride;
    logic        gather_pending;
    logic        word_valid;
    logic [31:0] word_data;
    logic [7:0]  word_addr;
    logic [1:0]  word_engine;

    logic [3:0]  bus_start;
    logic [6:0]  bus_tag;
    logic [8:0]  bus_range;
    logic [6:0]  bus_doppler;
    logic [1:0]  bus_guard;
    logic [2:0]  bus_train;
    logic [15:0] bus_scale;
    logic [3:0]  bus_wr_en;
    logic [7:0]  bus_wr_addr;
    logic [31:0] bus_wr_data;
    logic [3:0]  bus_ready;

    gather u_gather (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .reserve        (reserve),
        .reserve_engine (reserve_engine),
        .reserve_base   (reserve_base),
        .reserve_stride (reserve_stride),
        .reserve_ready  (reserve_ready),
        .pending        (gather_pending),
        .gth_req_valid  (gth_req_valid),
        .gth_req_addr   (gth_req_addr),
        .gth_req_ready  (gth_req_ready),
        .gth_rd_valid   (gth_rd_valid),
        .gth_rd_data    (gth_rd_data),
        .gth_rd_credit  (gth_rd_credit),
        .word_valid     (word_valid),
        .word_data      (word_data),
        .word_addr      (word_addr),
        .word_engine    (word_engine)
    );

    dispatch u_dispatch (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .head_valid     (head_valid),
        .head_data      (head_data),
        .pop            (pop),
        .alloc_ready    (alloc_ready),
        .alloc_tag      (alloc_tag),
        .alloc          (alloc),
        .cfar_guard     (core_guard),
        .cfar_train     (core_train),
        .cfar_scale     (core_scale),
        .stride         (core_stride),
        .reserve_ready  (reserve_ready),
        .reserve        (reserve),
        .reserve_engine (reserve_engine),
        .reserve_base   (reserve_base),
        .reserve_stride (reserve_stride),
        .word_valid     (word_valid),
        .word_data      (word_data),
        .word_addr      (word_addr),
        .word_engine    (word_engine),
        .engine_ready   (bus_ready),
        .disp_start     (bus_start),
        .disp_tag       (bus_tag),
        .disp_range     (bus_range),
        .disp_doppler   (bus_doppler),
        .disp_guard     (bus_guard),
        .disp_train     (bus_train),
        .disp_scale     (bus_scale),
        .disp_wr_en     (bus_wr_en),
        .disp_wr_addr   (bus_wr_addr),
        .disp_wr_data   (bus_wr_data)
    );

    // Dispatch repeaters

    logic        disp_start   [4];
    logic [6:0]  disp_tag     [4];
    logic [8:0]  disp_range   [4];
    logic [6:0]  disp_doppler [4];
    logic [1:0]  disp_guard   [4];
    logic [2:0]  disp_train   [4];
    logic [15:0] disp_scale   [4];
    logic        disp_wr_en   [4];
    logic [7:0]  disp_wr_addr [4];
    logic [31:0] disp_wr_data [4];
    logic        disp_ready   [4];

    disp_repeater u_disp_rep0 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_enable (scan_en),
        .in_start    (bus_start[0]),
        .in_tag      (bus_tag),
        .in_range    (bus_range),
        .in_doppler  (bus_doppler),
        .in_guard    (bus_guard),
        .in_train    (bus_train),
        .in_scale    (bus_scale),
        .in_wr_en    (bus_wr_en[0]),
        .in_wr_addr  (bus_wr_addr),
        .in_wr_data  (bus_wr_data),
        .out_ready   (bus_ready[0]),
        .out_start   (disp_start[0]),
        .out_tag     (disp_tag[0]),
        .out_range   (disp_range[0]),
        .out_doppler (disp_doppler[0]),
        .out_guard   (disp_guard[0]),
        .out_train   (disp_train[0]),
        .out_scale   (disp_scale[0]),
        .out_wr_en   (disp_wr_en[0]),
        .out_wr_addr (disp_wr_addr[0]),
        .out_wr_data (disp_wr_data[0]),
        .in_ready    (disp_ready[0])
    );

    disp_repeater u_disp_rep1 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_enable (scan_en),
        .in_start    (bus_start[1]),
        .in_tag      (bus_tag),
        .in_range    (bus_range),
        .in_doppler  (bus_doppler),
        .in_guard    (bus_guard),
        .in_train    (bus_train),
        .in_scale    (bus_scale),
        .in_wr_en    (bus_wr_en[1]),
        .in_wr_addr  (bus_wr_addr),
        .in_wr_data  (bus_wr_data),
        .out_ready   (bus_ready[1]),
        .out_start   (disp_start[1]),
        .out_tag     (disp_tag[1]),
        .out_range   (disp_range[1]),
        .out_doppler (disp_doppler[1]),
        .out_guard   (disp_guard[1]),
        .out_train   (disp_train[1]),
        .out_scale   (disp_scale[1]),
        .out_wr_en   (disp_wr_en[1]),
        .out_wr_addr (disp_wr_addr[1]),
        .out_wr_data (disp_wr_data[1]),
        .in_ready    (disp_ready[1])
    );

    disp_repeater u_disp_rep2 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_enable (scan_en),
        .in_start    (bus_start[2]),
        .in_tag      (bus_tag),
        .in_range    (bus_range),
        .in_doppler  (bus_doppler),
        .in_guard    (bus_guard),
        .in_train    (bus_train),
        .in_scale    (bus_scale),
        .in_wr_en    (bus_wr_en[2]),
        .in_wr_addr  (bus_wr_addr),
        .in_wr_data  (bus_wr_data),
        .out_ready   (bus_ready[2]),
        .out_start   (disp_start[2]),
        .out_tag     (disp_tag[2]),
        .out_range   (disp_range[2]),
        .out_doppler (disp_doppler[2]),
        .out_guard   (disp_guard[2]),
        .out_train   (disp_train[2]),
        .out_scale   (disp_scale[2]),
        .out_wr_en   (disp_wr_en[2]),
        .out_wr_addr (disp_wr_addr[2]),
        .out_wr_data (disp_wr_data[2]),
        .in_ready    (disp_ready[2])
    );

    disp_repeater u_disp_rep3 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_enable (scan_en),
        .in_start    (bus_start[3]),
        .in_tag      (bus_tag),
        .in_range    (bus_range),
        .in_doppler  (bus_doppler),
        .in_guard    (bus_guard),
        .in_train    (bus_train),
        .in_scale    (bus_scale),
        .in_wr_en    (bus_wr_en[3]),
        .in_wr_addr  (bus_wr_addr),
        .in_wr_data  (bus_wr_data),
        .out_ready   (bus_ready[3]),
        .out_start   (disp_start[3]),
        .out_tag     (disp_tag[3]),
        .out_range   (disp_range[3]),
        .out_doppler (disp_doppler[3]),
        .out_guard   (disp_guard[3]),
        .out_train   (disp_train[3]),
        .out_scale   (disp_scale[3]),
        .out_wr_en   (disp_wr_en[3]),
        .out_wr_addr (disp_wr_addr[3]),
        .out_wr_data (disp_wr_data[3]),
        .in_ready    (disp_ready[3])
    );

    // Engines

    logic        engine_res_valid [4];
    logic        engine_res_ready [4];
    logic [63:0] engine_res_data  [4];
    logic [6:0]  engine_res_tag   [4];
    logic [2:0]  engine_res_count [4];
    logic        engine_res_last  [4];

    cfar_engine u_engine0 (
        .clk          (clk),
        .rst_n        (engine_rst_n[0]),
        .disp_start   (disp_start[0]),
        .disp_tag     (disp_tag[0]),
        .disp_range   (disp_range[0]),
        .disp_doppler (disp_doppler[0]),
        .disp_guard   (disp_guard[0]),
        .disp_train   (disp_train[0]),
        .disp_scale   (disp_scale[0]),
        .disp_wr_en   (disp_wr_en[0]),
        .disp_wr_addr (disp_wr_addr[0]),
        .disp_wr_data (disp_wr_data[0]),
        .disp_ready   (disp_ready[0]),
        .res_valid    (engine_res_valid[0]),
        .res_ready    (engine_res_ready[0]),
        .res_data     (engine_res_data[0]),
        .res_tag      (engine_res_tag[0]),
        .res_count    (engine_res_count[0]),
        .res_last     (engine_res_last[0]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[3:0]),
        .scan_out     (scan_out[3:0])
    );

    cfar_engine u_engine1 (
        .clk          (clk),
        .rst_n        (engine_rst_n[1]),
        .disp_start   (disp_start[1]),
        .disp_tag     (disp_tag[1]),
        .disp_range   (disp_range[1]),
        .disp_doppler (disp_doppler[1]),
        .disp_guard   (disp_guard[1]),
        .disp_train   (disp_train[1]),
        .disp_scale   (disp_scale[1]),
        .disp_wr_en   (disp_wr_en[1]),
        .disp_wr_addr (disp_wr_addr[1]),
        .disp_wr_data (disp_wr_data[1]),
        .disp_ready   (disp_ready[1]),
        .res_valid    (engine_res_valid[1]),
        .res_ready    (engine_res_ready[1]),
        .res_data     (engine_res_data[1]),
        .res_tag      (engine_res_tag[1]),
        .res_count    (engine_res_count[1]),
        .res_last     (engine_res_last[1]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[7:4]),
        .scan_out     (scan_out[7:4])
    );

    cfar_engine u_engine2 (
        .clk          (clk),
        .rst_n        (engine_rst_n[2]),
        .disp_start   (disp_start[2]),
        .disp_tag     (disp_tag[2]),
        .disp_range   (disp_range[2]),
        .disp_doppler (disp_doppler[2]),
        .disp_guard   (disp_guard[2]),
        .disp_train   (disp_train[2]),
        .disp_scale   (disp_scale[2]),
        .disp_wr_en   (disp_wr_en[2]),
        .disp_wr_addr (disp_wr_addr[2]),
        .disp_wr_data (disp_wr_data[2]),
        .disp_ready   (disp_ready[2]),
        .res_valid    (engine_res_valid[2]),
        .res_ready    (engine_res_ready[2]),
        .res_data     (engine_res_data[2]),
        .res_tag      (engine_res_tag[2]),
        .res_count    (engine_res_count[2]),
        .res_last     (engine_res_last[2]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[11:8]),
        .scan_out     (scan_out[11:8])
    );

    cfar_engine u_engine3 (
        .clk          (clk),
        .rst_n        (engine_rst_n[3]),
        .disp_start   (disp_start[3]),
        .disp_tag     (disp_tag[3]),
        .disp_range   (disp_range[3]),
        .disp_doppler (disp_doppler[3]),
        .disp_guard   (disp_guard[3]),
        .disp_train   (disp_train[3]),
        .disp_scale   (disp_scale[3]),
        .disp_wr_en   (disp_wr_en[3]),
        .disp_wr_addr (disp_wr_addr[3]),
        .disp_wr_data (disp_wr_data[3]),
        .disp_ready   (disp_ready[3]),
        .res_valid    (engine_res_valid[3]),
        .res_ready    (engine_res_ready[3]),
        .res_data     (engine_res_data[3]),
        .res_tag      (engine_res_tag[3]),
        .res_count    (engine_res_count[3]),
        .res_last     (engine_res_last[3]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[15:12]),
        .scan_out     (scan_out[15:12])
    );

    // Result repeaters and merger

    logic [3:0]       merge_valid;
    logic [3:0]       merge_ready;
    logic [3:0][63:0] merge_data;
    logic [3:0][6:0]  merge_tag;
    logic [3:0][2:0]  merge_count;
    logic [3:0]       merge_last;
    logic             detection_done;
    logic             target_sent;
    logic             merger_busy;

    res_repeater u_res_rep0 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_enable (scan_en),
        .in_valid    (engine_res_valid[0]),
        .in_ready    (engine_res_ready[0]),
        .in_data     (engine_res_data[0]),
        .in_tag      (engine_res_tag[0]),
        .in_count    (engine_res_count[0]),
        .in_last     (engine_res_last[0]),
        .out_valid   (merge_valid[0]),
        .out_ready   (merge_ready[0]),
        .out_data    (merge_data[0]),
        .out_tag     (merge_tag[0]),
        .out_count   (merge_count[0]),
        .out_last    (merge_last[0])
    );

    res_repeater u_res_rep1 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_enable (scan_en),
        .in_valid    (engine_res_valid[1]),
        .in_ready    (engine_res_ready[1]),
        .in_data     (engine_res_data[1]),
        .in_tag      (engine_res_tag[1]),
        .in_count    (engine_res_count[1]),
        .in_last     (engine_res_last[1]),
        .out_valid   (merge_valid[1]),
        .out_ready   (merge_ready[1]),
        .out_data    (merge_data[1]),
        .out_tag     (merge_tag[1]),
        .out_count   (merge_count[1]),
        .out_last    (merge_last[1])
    );

    res_repeater u_res_rep2 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_enable (scan_en),
        .in_valid    (engine_res_valid[2]),
        .in_ready    (engine_res_ready[2]),
        .in_data     (engine_res_data[2]),
        .in_tag      (engine_res_tag[2]),
        .in_count    (engine_res_count[2]),
        .in_last     (engine_res_last[2]),
        .out_valid   (merge_valid[2]),
        .out_ready   (merge_ready[2]),
        .out_data    (merge_data[2]),
        .out_tag     (merge_tag[2]),
        .out_count   (merge_count[2]),
        .out_last    (merge_last[2])
    );

    res_repeater u_res_rep3 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_enable (scan_en),
        .in_valid    (engine_res_valid[3]),
        .in_ready    (engine_res_ready[3]),
        .in_data     (engine_res_data[3]),
        .in_tag      (engine_res_tag[3]),
        .in_count    (engine_res_count[3]),
        .in_last     (engine_res_last[3]),
        .out_valid   (merge_valid[3]),
        .out_ready   (merge_ready[3]),
        .out_data    (merge_data[3]),
        .out_tag     (merge_tag[3]),
        .out_count   (merge_count[3]),
        .out_last    (merge_last[3])
    );

    merger u_merger (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_enable    (scan_en),
        .alloc_ready    (alloc_ready),
        .alloc_tag      (alloc_tag),
        .alloc          (alloc),
        .res_valid      (merge_valid),
        .res_ready      (merge_ready),
        .res_data       (merge_data),
        .res_tag        (merge_tag),
        .res_count      (merge_count),
        .res_last       (merge_last),
        .tgt_valid      (tgt_valid),
        .tgt_data       (tgt_data),
        .tgt_last       (tgt_last),
        .tgt_ready      (tgt_ready),
        .detection_done (detection_done),
        .target_sent    (target_sent),
        .busy           (merger_busy)
    );

    // Status

    event_counter u_detection_counter (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .event_pulse (detection_done),
        .count       (detections)
    );

    event_counter u_target_counter (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .event_pulse (target_sent),
        .count       (targets)
    );

    assign busy = (queue_level != 9'd0) || gather_pending || merger_busy;

    // Chains 16 to 19 are stitched by the scan insertion flow.
    assign scan_out[19:16] = 4'd0;

    logic unused_scan;
    assign unused_scan = ^scan_in[19:16];

endmodule
