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
  input  logic [11:0]              scan_in,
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

endmodule
