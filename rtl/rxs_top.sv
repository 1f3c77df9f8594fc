// ============================================================================
// rxs_top.sv : Khatanga-RXS top level
// ============================================================================

module rxs_top
  import rxs_pkg::*;
(
  // ---------------------------------------------------------------- clocks and resets
  input  logic                     clk,
  input  logic                     axi_clk,
  input  logic                     fab_clk,
  input  logic                     sns_clk,
  input  logic                     rst_n,
  input  logic                     axi_rst_n,
  input  logic                     fab_rst_n,
  input  logic                     sns_rst_n,

  // ---------------------------------------------------------------- test
  input  logic                     scan_en,
  input  logic                     test_mode,
  // Chains 8 to 11 stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]              scan_out,

  // ---------------------------------------------------------------- descriptors
  input  logic                     desc_valid,
  output logic                     desc_ready,
  input  logic [QID_WIDTH-1:0]     desc_qid,
  input  logic [LEN_WIDTH-1:0]     desc_len,
  input  logic [TAG_WIDTH-1:0]     desc_tag,

  // ---------------------------------------------------------------- records
  output logic                     rec_valid,
  input  logic                     rec_ready,
  output logic [RECORD_WIDTH-1:0]  rec_data,

  // ---------------------------------------------------------------- pause
  output logic [QUEUES-1:0]        pause_queue,

  // ---------------------------------------------------------------- refill request
  output logic                     refill_req_valid,
  input  logic                     refill_req_ready,
  output logic [QID_WIDTH-1:0]     refill_req_qid,
  output logic [1:0]               refill_req_pool,
  output logic [EPOCH_WIDTH-1:0]   refill_req_tag,

  // ---------------------------------------------------------------- refill response
  input  logic                     refill_rsp_valid,
  output logic                     refill_rsp_ready,
  input  logic [QID_WIDTH-1:0]     refill_rsp_qid,
  input  logic [1:0]               refill_rsp_pool,
  input  logic [EPOCH_WIDTH-1:0]   refill_rsp_tag,
  input  logic [RECORD_WIDTH-1:0]  refill_rsp_addr,

  // ---------------------------------------------------------------- control, AXI4-Lite
  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic [15:0]              s_axi_awaddr,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  input  logic [31:0]              s_axi_wdata,
  input  logic [3:0]               s_axi_wstrb,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  output logic [1:0]               s_axi_bresp,
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  input  logic [15:0]              s_axi_araddr,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,
  output logic [31:0]              s_axi_rdata,
  output logic [1:0]               s_axi_rresp,

  // ---------------------------------------------------------------- fabric pass-through
  input  logic [FABRIC_WIDTH-1:0]  fabric_in,
  output logic [FABRIC_WIDTH-1:0]  fabric_out,

  // ---------------------------------------------------------------- sensor
  output logic                     droop_alarm
);

  logic core_rst_n;
  logic axi_reset_n;
  logic fab_reset_n;
  logic sns_reset_n;

  logic                                    slice_desc_valid;
  logic                                    slice_desc_replay;
  logic [QID_WIDTH-1:0]                    slice_desc_qid;
  logic [LEN_WIDTH-1:0]                    slice_desc_len;
  logic [TAG_WIDTH-1:0]                    slice_desc_tag;

  logic [SLICES-1:0]                       slice_rec_valid;
  logic [SLICES-1:0][RECORD_WIDTH-1:0]     slice_rec_data;
  logic [SLICES-1:0]                       slice_credit_return;
  logic [SLICES-1:0]                       slice_replay_request;
  logic                                    record_pop;
  logic [SLICES-1:0][QUEUES_PER_SLICE-1:0] slice_pause;

  logic [SLICES-1:0]                       slice_req_valid;
  logic [SLICES-1:0]                       slice_req_grant;
  logic [SLICES-1:0][LOCAL_QID_WIDTH-1:0]  slice_req_queue;
  logic [SLICES-1:0][1:0]                  slice_req_pool;
  logic                                    slice_rsp_valid;
  logic [QID_WIDTH-1:0]                    slice_rsp_qid;
  logic [1:0]                              slice_rsp_pool;
  logic [RECORD_WIDTH-1:0]                 slice_rsp_addr;
  logic [SLICES-1:0]                       slice_rsp_full;
  logic                                    stale_response;

  logic                                    reg_valid;
  logic                                    reg_write;
  logic [2:0]                              reg_slice;
  logic [REG_INDEX_WIDTH-1:0]              reg_index;
  logic [1:0]                              reg_wdata;
  logic [SLICES-1:0]                       slice_reg_ack;
  logic [SLICES-1:0][31:0]                 slice_reg_rdata;

  logic [LEN_WIDTH-1:0]                    cfg_small_size;
  logic [LEN_WIDTH-1:0]                    cfg_medium_size;
  logic [LEN_WIDTH-1:0]                    cfg_large_size;
  logic [5:0]                              cfg_watermark;

  logic                                    core_in_reset;
  logic [EPOCH_WIDTH-1:0]                  epoch;
  logic                                    bridge_request;
  logic                                    bridge_write;
  logic                                    bridge_queue;
  logic                                    bridge_counter;
  logic [8:0]                              bridge_index;
  logic [17:0]                             bridge_data;
  logic [2:0]                              bridge_strobe;
  logic                                    bridge_reply;
  logic [31:0]                             bridge_reply_data;

  logic [CODE_WIDTH-1:0]                   sensor_code;
  logic                                    sensor_alarm;
  logic [CODE_WIDTH-1:0]                   code;
  logic                                    code_valid;
  logic                                    alarm_seen;
  logic                                    alarm_live;
  logic                                    alarm_clear;

  logic [SLICES-1:0]                       slice_scan_out;

  // ---------------------------------------------------------------- resets
  rxs_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  rxs_reset_sync u_axi_reset (
    .clk       (axi_clk),
    .rst_in_n  (axi_rst_n),
    .test_mode (test_mode),
    .rst_out_n (axi_reset_n)
  );

  rxs_reset_sync u_fab_reset (
    .clk       (fab_clk),
    .rst_in_n  (fab_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fab_reset_n)
  );

  rxs_reset_sync u_sns_reset (
    .clk       (sns_clk),
    .rst_in_n  (sns_rst_n),
    .test_mode (test_mode),
    .rst_out_n (sns_reset_n)
  );

  // ---------------------------------------------------------------- descriptors and records
  rxs_top_dispatch u_dispatch (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_qid          (desc_qid),
    .desc_len          (desc_len),
    .desc_tag          (desc_tag),
    .slice_desc_valid  (slice_desc_valid),
    .slice_desc_replay (slice_desc_replay),
    .slice_desc_qid    (slice_desc_qid),
    .slice_desc_len    (slice_desc_len),
    .slice_desc_tag    (slice_desc_tag),
    .credit_return     (slice_credit_return),
    .replay_request    (slice_replay_request),
    .record_pop        (record_pop)
  );

  rxs_top_record_queue u_record_queue (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .slice_rec_valid (slice_rec_valid),
    .slice_rec_data  (slice_rec_data),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_data        (rec_data),
    .record_pop      (record_pop)
  );

  rxs_top_pause u_pause (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .slice_pause (slice_pause),
    .pause_queue (pause_queue)
  );

  // ---------------------------------------------------------------- refill
  rxs_top_refill u_refill (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .control_rst_n    (axi_reset_n),
    .epoch            (epoch),
    .slice_req_valid  (slice_req_valid),
    .slice_req_queue  (slice_req_queue),
    .slice_req_pool   (slice_req_pool),
    .slice_req_grant  (slice_req_grant),
    .refill_req_valid (refill_req_valid),
    .refill_req_ready (refill_req_ready),
    .refill_req_qid   (refill_req_qid),
    .refill_req_pool  (refill_req_pool),
    .refill_req_tag   (refill_req_tag),
    .refill_rsp_valid (refill_rsp_valid),
    .refill_rsp_ready (refill_rsp_ready),
    .refill_rsp_qid   (refill_rsp_qid),
    .refill_rsp_pool  (refill_rsp_pool),
    .refill_rsp_tag   (refill_rsp_tag),
    .refill_rsp_addr  (refill_rsp_addr),
    .slice_rsp_valid  (slice_rsp_valid),
    .slice_rsp_qid    (slice_rsp_qid),
    .slice_rsp_pool   (slice_rsp_pool),
    .slice_rsp_addr   (slice_rsp_addr),
    .slice_rsp_full   (slice_rsp_full),
    .stale_response   (stale_response)
  );

  // ---------------------------------------------------------------- control
  rxs_top_axi u_axi (
    .clk               (axi_clk),
    .rst_n             (axi_reset_n),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .core_in_reset     (core_in_reset),
    .epoch             (epoch),
    .sensor_code       (code),
    .sensor_valid      (code_valid),
    .alarm_seen        (alarm_seen),
    .alarm_live        (alarm_live),
    .alarm_clear       (alarm_clear),
    .bridge_request    (bridge_request),
    .bridge_write      (bridge_write),
    .bridge_queue      (bridge_queue),
    .bridge_counter    (bridge_counter),
    .bridge_index      (bridge_index),
    .bridge_data       (bridge_data),
    .bridge_strobe     (bridge_strobe),
    .bridge_reply      (bridge_reply),
    .bridge_reply_data (bridge_reply_data)
  );

  rxs_top_bridge u_bridge (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .core_in_reset     (core_in_reset),
    .bridge_request    (bridge_request),
    .bridge_write      (bridge_write),
    .bridge_queue      (bridge_queue),
    .bridge_counter    (bridge_counter),
    .bridge_index      (bridge_index),
    .bridge_data       (bridge_data),
    .bridge_strobe     (bridge_strobe),
    .bridge_reply      (bridge_reply),
    .bridge_reply_data (bridge_reply_data),
    .stale_response    (stale_response),
    .cfg_small_size    (cfg_small_size),
    .cfg_medium_size   (cfg_medium_size),
    .cfg_large_size    (cfg_large_size),
    .cfg_watermark     (cfg_watermark),
    .reg_valid         (reg_valid),
    .reg_write         (reg_write),
    .reg_slice         (reg_slice),
    .reg_index         (reg_index),
    .reg_wdata         (reg_wdata),
    .slice_reg_ack     (slice_reg_ack),
    .slice_reg_rdata   (slice_reg_rdata)
  );

  // ---------------------------------------------------------------- supply sensor
  supply_sensor u_sensor (
    .clk   (sns_clk),
    .code  (sensor_code),
    .alarm (sensor_alarm)
  );

  // The alarm leaves unregistered for clock stretching
  assign droop_alarm = sensor_alarm;

  rxs_top_sensor u_sensor_status (
    .sns_clk      (sns_clk),
    .sns_rst_n    (sns_reset_n),
    .sensor_code  (sensor_code),
    .sensor_alarm (sensor_alarm),
    .axi_clk      (axi_clk),
    .axi_rst_n    (axi_reset_n),
    .alarm_clear  (alarm_clear),
    .code         (code),
    .code_valid   (code_valid),
    .alarm_seen   (alarm_seen),
    .alarm_live   (alarm_live)
  );

  // ---------------------------------------------------------------- fabric pass-through
  rxs_top_fabric u_fabric (
    .clk        (fab_clk),
    .rst_n      (fab_reset_n),
    .fabric_in  (fabric_in),
    .fabric_out (fabric_out)
  );

  // ---------------------------------------------------------------- scan
  // Top chains tied low until stitched
  assign scan_out = {4'b0000, slice_scan_out};

  // ---------------------------------------------------------------- slices
  rxs_slice u_slice0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[0]),
    .scan_out         (slice_scan_out[0]),
    .slice_id         (3'd0),
    .cfg_small_size   (cfg_small_size),
    .cfg_medium_size  (cfg_medium_size),
    .cfg_large_size   (cfg_large_size),
    .cfg_watermark    (cfg_watermark),
    .desc_valid       (slice_desc_valid),
    .desc_replay      (slice_desc_replay),
    .desc_qid         (slice_desc_qid),
    .desc_len         (slice_desc_len),
    .desc_tag         (slice_desc_tag),
    .rec_valid        (slice_rec_valid[0]),
    .rec_data         (slice_rec_data[0]),
    .credit_return    (slice_credit_return[0]),
    .replay_request   (slice_replay_request[0]),
    .pause_queue      (slice_pause[0]),
    .refill_req_valid (slice_req_valid[0]),
    .refill_req_grant (slice_req_grant[0]),
    .refill_req_queue (slice_req_queue[0]),
    .refill_req_pool  (slice_req_pool[0]),
    .refill_rsp_valid (slice_rsp_valid),
    .refill_rsp_qid   (slice_rsp_qid),
    .refill_rsp_pool  (slice_rsp_pool),
    .refill_rsp_addr  (slice_rsp_addr),
    .refill_rsp_full  (slice_rsp_full[0]),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_slice        (reg_slice),
    .reg_index        (reg_index),
    .reg_wdata        (reg_wdata),
    .reg_ack          (slice_reg_ack[0]),
    .reg_rdata        (slice_reg_rdata[0])
  );

  rxs_slice u_slice1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[1]),
    .scan_out         (slice_scan_out[1]),
    .slice_id         (3'd1),
    .cfg_small_size   (cfg_small_size),
    .cfg_medium_size  (cfg_medium_size),
    .cfg_large_size   (cfg_large_size),
    .cfg_watermark    (cfg_watermark),
    .desc_valid       (slice_desc_valid),
    .desc_replay      (slice_desc_replay),
    .desc_qid         (slice_desc_qid),
    .desc_len         (slice_desc_len),
    .desc_tag         (slice_desc_tag),
    .rec_valid        (slice_rec_valid[1]),
    .rec_data         (slice_rec_data[1]),
    .credit_return    (slice_credit_return[1]),
    .replay_request   (slice_replay_request[1]),
    .pause_queue      (slice_pause[1]),
    .refill_req_valid (slice_req_valid[1]),
    .refill_req_grant (slice_req_grant[1]),
    .refill_req_queue (slice_req_queue[1]),
    .refill_req_pool  (slice_req_pool[1]),
    .refill_rsp_valid (slice_rsp_valid),
    .refill_rsp_qid   (slice_rsp_qid),
    .refill_rsp_pool  (slice_rsp_pool),
    .refill_rsp_addr  (slice_rsp_addr),
    .refill_rsp_full  (slice_rsp_full[1]),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_slice        (reg_slice),
    .reg_index        (reg_index),
    .reg_wdata        (reg_wdata),
    .reg_ack          (slice_reg_ack[1]),
    .reg_rdata        (slice_reg_rdata[1])
  );

  rxs_slice u_slice2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[2]),
    .scan_out         (slice_scan_out[2]),
    .slice_id         (3'd2),
    .cfg_small_size   (cfg_small_size),
    .cfg_medium_size  (cfg_medium_size),
    .cfg_large_size   (cfg_large_size),
    .cfg_watermark    (cfg_watermark),
    .desc_valid       (slice_desc_valid),
    .desc_replay      (slice_desc_replay),
    .desc_qid         (slice_desc_qid),
    .desc_len         (slice_desc_len),
    .desc_tag         (slice_desc_tag),
    .rec_valid        (slice_rec_valid[2]),
    .rec_data         (slice_rec_data[2]),
    .credit_return    (slice_credit_return[2]),
    .replay_request   (slice_replay_request[2]),
    .pause_queue      (slice_pause[2]),
    .refill_req_valid (slice_req_valid[2]),
    .refill_req_grant (slice_req_grant[2]),
    .refill_req_queue (slice_req_queue[2]),
    .refill_req_pool  (slice_req_pool[2]),
    .refill_rsp_valid (slice_rsp_valid),
    .refill_rsp_qid   (slice_rsp_qid),
    .refill_rsp_pool  (slice_rsp_pool),
    .refill_rsp_addr  (slice_rsp_addr),
    .refill_rsp_full  (slice_rsp_full[2]),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_slice        (reg_slice),
    .reg_index        (reg_index),
    .reg_wdata        (reg_wdata),
    .reg_ack          (slice_reg_ack[2]),
    .reg_rdata        (slice_reg_rdata[2])
  );

  rxs_slice u_slice3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3]),
    .scan_out         (slice_scan_out[3]),
    .slice_id         (3'd3),
    .cfg_small_size   (cfg_small_size),
    .cfg_medium_size  (cfg_medium_size),
    .cfg_large_size   (cfg_large_size),
    .cfg_watermark    (cfg_watermark),
    .desc_valid       (slice_desc_valid),
    .desc_replay      (slice_desc_replay),
    .desc_qid         (slice_desc_qid),
    .desc_len         (slice_desc_len),
    .desc_tag         (slice_desc_tag),
    .rec_valid        (slice_rec_valid[3]),
    .rec_data         (slice_rec_data[3]),
    .credit_return    (slice_credit_return[3]),
    .replay_request   (slice_replay_request[3]),
    .pause_queue      (slice_pause[3]),
    .refill_req_valid (slice_req_valid[3]),
    .refill_req_grant (slice_req_grant[3]),
    .refill_req_queue (slice_req_queue[3]),
    .refill_req_pool  (slice_req_pool[3]),
    .refill_rsp_valid (slice_rsp_valid),
    .refill_rsp_qid   (slice_rsp_qid),
    .refill_rsp_pool  (slice_rsp_pool),
    .refill_rsp_addr  (slice_rsp_addr),
    .refill_rsp_full  (slice_rsp_full[3]),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_slice        (reg_slice),
    .reg_index        (reg_index),
    .reg_wdata        (reg_wdata),
    .reg_ack          (slice_reg_ack[3]),
    .reg_rdata        (slice_reg_rdata[3])
  );

  rxs_slice u_slice4 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[4]),
    .scan_out         (slice_scan_out[4]),
    .slice_id         (3'd4),
    .cfg_small_size   (cfg_small_size),
    .cfg_medium_size  (cfg_medium_size),
    .cfg_large_size   (cfg_large_size),
    .cfg_watermark    (cfg_watermark),
    .desc_valid       (slice_desc_valid),
    .desc_replay      (slice_desc_replay),
    .desc_qid         (slice_desc_qid),
    .desc_len         (slice_desc_len),
    .desc_tag         (slice_desc_tag),
    .rec_valid        (slice_rec_valid[4]),
    .rec_data         (slice_rec_data[4]),
    .credit_return    (slice_credit_return[4]),
    .replay_request   (slice_replay_request[4]),
    .pause_queue      (slice_pause[4]),
    .refill_req_valid (slice_req_valid[4]),
    .refill_req_grant (slice_req_grant[4]),
    .refill_req_queue (slice_req_queue[4]),
    .refill_req_pool  (slice_req_pool[4]),
    .refill_rsp_valid (slice_rsp_valid),
    .refill_rsp_qid   (slice_rsp_qid),
    .refill_rsp_pool  (slice_rsp_pool),
    .refill_rsp_addr  (slice_rsp_addr),
    .refill_rsp_full  (slice_rsp_full[4]),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_slice        (reg_slice),
    .reg_index        (reg_index),
    .reg_wdata        (reg_wdata),
    .reg_ack          (slice_reg_ack[4]),
    .reg_rdata        (slice_reg_rdata[4])
  );

  rxs_slice u_slice5 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[5]),
    .scan_out         (slice_scan_out[5]),
    .slice_id         (3'd5),
    .cfg_small_size   (cfg_small_size),
    .cfg_medium_size  (cfg_medium_size),
    .cfg_large_size   (cfg_large_size),
    .cfg_watermark    (cfg_watermark),
    .desc_valid       (slice_desc_valid),
    .desc_replay      (slice_desc_replay),
    .desc_qid         (slice_desc_qid),
    .desc_len         (slice_desc_len),
    .desc_tag         (slice_desc_tag),
    .rec_valid        (slice_rec_valid[5]),
    .rec_data         (slice_rec_data[5]),
    .credit_return    (slice_credit_return[5]),
    .replay_request   (slice_replay_request[5]),
    .pause_queue      (slice_pause[5]),
    .refill_req_valid (slice_req_valid[5]),
    .refill_req_grant (slice_req_grant[5]),
    .refill_req_queue (slice_req_queue[5]),
    .refill_req_pool  (slice_req_pool[5]),
    .refill_rsp_valid (slice_rsp_valid),
    .refill_rsp_qid   (slice_rsp_qid),
    .refill_rsp_pool  (slice_rsp_pool),
    .refill_rsp_addr  (slice_rsp_addr),
    .refill_rsp_full  (slice_rsp_full[5]),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_slice        (reg_slice),
    .reg_index        (reg_index),
    .reg_wdata        (reg_wdata),
    .reg_ack          (slice_reg_ack[5]),
    .reg_rdata        (slice_reg_rdata[5])
  );

  rxs_slice u_slice6 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[6]),
    .scan_out         (slice_scan_out[6]),
    .slice_id         (3'd6),
    .cfg_small_size   (cfg_small_size),
    .cfg_medium_size  (cfg_medium_size),
    .cfg_large_size   (cfg_large_size),
    .cfg_watermark    (cfg_watermark),
    .desc_valid       (slice_desc_valid),
    .desc_replay      (slice_desc_replay),
    .desc_qid         (slice_desc_qid),
    .desc_len         (slice_desc_len),
    .desc_tag         (slice_desc_tag),
    .rec_valid        (slice_rec_valid[6]),
    .rec_data         (slice_rec_data[6]),
    .credit_return    (slice_credit_return[6]),
    .replay_request   (slice_replay_request[6]),
    .pause_queue      (slice_pause[6]),
    .refill_req_valid (slice_req_valid[6]),
    .refill_req_grant (slice_req_grant[6]),
    .refill_req_queue (slice_req_queue[6]),
    .refill_req_pool  (slice_req_pool[6]),
    .refill_rsp_valid (slice_rsp_valid),
    .refill_rsp_qid   (slice_rsp_qid),
    .refill_rsp_pool  (slice_rsp_pool),
    .refill_rsp_addr  (slice_rsp_addr),
    .refill_rsp_full  (slice_rsp_full[6]),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_slice        (reg_slice),
    .reg_index        (reg_index),
    .reg_wdata        (reg_wdata),
    .reg_ack          (slice_reg_ack[6]),
    .reg_rdata        (slice_reg_rdata[6])
  );

  rxs_slice u_slice7 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7]),
    .scan_out         (slice_scan_out[7]),
    .slice_id         (3'd7),
    .cfg_small_size   (cfg_small_size),
    .cfg_medium_size  (cfg_medium_size),
    .cfg_large_size   (cfg_large_size),
    .cfg_watermark    (cfg_watermark),
    .desc_valid       (slice_desc_valid),
    .desc_replay      (slice_desc_replay),
    .desc_qid         (slice_desc_qid),
    .desc_len         (slice_desc_len),
    .desc_tag         (slice_desc_tag),
    .rec_valid        (slice_rec_valid[7]),
    .rec_data         (slice_rec_data[7]),
    .credit_return    (slice_credit_return[7]),
    .replay_request   (slice_replay_request[7]),
    .pause_queue      (slice_pause[7]),
    .refill_req_valid (slice_req_valid[7]),
    .refill_req_grant (slice_req_grant[7]),
    .refill_req_queue (slice_req_queue[7]),
    .refill_req_pool  (slice_req_pool[7]),
    .refill_rsp_valid (slice_rsp_valid),
    .refill_rsp_qid   (slice_rsp_qid),
    .refill_rsp_pool  (slice_rsp_pool),
    .refill_rsp_addr  (slice_rsp_addr),
    .refill_rsp_full  (slice_rsp_full[7]),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_slice        (reg_slice),
    .reg_index        (reg_index),
    .reg_wdata        (reg_wdata),
    .reg_ack          (slice_reg_ack[7]),
    .reg_rdata        (slice_reg_rdata[7])
  );

endmodule
