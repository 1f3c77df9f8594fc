// ============================================================================
// rxs_slice.sv : one slice of 64 queues with its address cache
// ============================================================================

module rxs_slice
  import rxs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // ---------------------------------------------------------------- test
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic                        scan_in,
  output logic                        scan_out,

  // ---------------------------------------------------------------- identity and engine settings
  input  logic [2:0]                  slice_id,
  input  logic [LEN_WIDTH-1:0]        cfg_small_size,
  input  logic [LEN_WIDTH-1:0]        cfg_medium_size,
  input  logic [LEN_WIDTH-1:0]        cfg_large_size,
  input  logic [5:0]                  cfg_watermark,

  // ---------------------------------------------------------------- descriptor broadcast
  input  logic                        desc_valid,
  input  logic                        desc_replay,
  input  logic [QID_WIDTH-1:0]        desc_qid,
  input  logic [LEN_WIDTH-1:0]        desc_len,
  input  logic [TAG_WIDTH-1:0]        desc_tag,

  // ---------------------------------------------------------------- records, credits and replay
  output logic                        rec_valid,
  output logic [RECORD_WIDTH-1:0]     rec_data,
  output logic                        credit_return,
  output logic                        replay_request,

  // ---------------------------------------------------------------- pause
  output logic [QUEUES_PER_SLICE-1:0] pause_queue,

  // ---------------------------------------------------------------- refill request
  output logic                        refill_req_valid,
  input  logic                        refill_req_grant,
  output logic [LOCAL_QID_WIDTH-1:0]  refill_req_queue,
  output logic [1:0]                  refill_req_pool,

  // ---------------------------------------------------------------- refill response broadcast
  input  logic                        refill_rsp_valid,
  input  logic [QID_WIDTH-1:0]        refill_rsp_qid,
  input  logic [1:0]                  refill_rsp_pool,
  input  logic [RECORD_WIDTH-1:0]     refill_rsp_addr,
  output logic                        refill_rsp_full,

  // ---------------------------------------------------------------- register bus
  input  logic                        reg_valid,
  input  logic                        reg_write,
  input  logic [2:0]                  reg_slice,
  input  logic [REG_INDEX_WIDTH-1:0]  reg_index,
  input  logic [1:0]                  reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata
);

endmodule
