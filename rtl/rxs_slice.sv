// ============================================================================
// rxs_slice.sv : one slice of queues with its address cache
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

  // ---------------------------------------------------------------- stage 1 signals
  logic                        in_valid;
  logic                        in_replay;
  logic                        in_empty_slot;
  logic [2:0]                  in_entry;
  logic [LOCAL_QID_WIDTH-1:0]  in_queue;
  logic [QUEUES_PER_SLICE-1:0] in_select;
  logic [LEN_WIDTH-1:0]        in_len;
  logic [TAG_WIDTH-1:0]        in_tag;
  logic                        in_error;
  logic                        fits_small;
  logic                        fits_medium;
  logic                        fits_large;
  logic                        fits_two_large;
  logic                        tail_small;
  logic                        tail_medium;
  logic [2:0]                  slice_number;
  logic [LEN_WIDTH-1:0]        in_first;
  logic [5:0]                  watermark;

  logic [2:0]                  head_small;
  logic [2:0]                  head_medium;
  logic [2:0]                  head_large;
  logic [3:0]                  count_small;
  logic [3:0]                  count_medium;
  logic [3:0]                  count_large;
  logic                        queue_enable;
  logic                        queue_policy;
  logic                        queue_parked;
  logic                        entry_free;

  logic                        take_small;
  logic                        take_medium;
  logic [1:0]                  take_large;
  logic [2:0]                  short_found;
  logic [5:0]                  read_enable;
  logic                        record_valid;
  logic [1:0]                  status;
  logic [1:0]                  buffers;
  logic [1:0]                  pool0;
  logic [1:0]                  pool1;
  logic [1:0]                  pool2;
  logic                        park_new;
  logic                        park_again;
  logic                        release_entry;
  logic                        replay_served;

  // ---------------------------------------------------------------- refill signals
  logic [POOLS*QUEUES_PER_SLICE-1:0] refill_candidate;
  logic                        request_fire;
  logic [POOLS*QUEUES_PER_SLICE-1:0] request_choice;
  logic                        response_valid;
  logic [LOCAL_QID_WIDTH-1:0]  response_queue;
  logic [1:0]                  response_pool;
  logic [RECORD_WIDTH-1:0]     response_data;
  logic                        response_accept;
  logic                        response_discard;
  logic                        response_half;

  // ---------------------------------------------------------------- queue flags and writes
  logic [QUEUES_PER_SLICE-1:0] enable_flags;
  logic [QUEUES_PER_SLICE-1:0] policy_flags;
  logic [QUEUES_PER_SLICE-1:0] low_flags;
  logic [QUEUES_PER_SLICE-1:0] outstanding_flags;
  logic [QUEUES_PER_SLICE-1:0] parked_flags;
  logic                        write_valid;
  logic [QUEUES_PER_SLICE-1:0] write_select;
  logic [LOCAL_QID_WIDTH-1:0]  write_queue;
  logic                        write_enable;
  logic                        write_policy;

  // ---------------------------------------------------------------- replay signals
  logic                        replay_pending;
  logic [2:0]                  replay_entry;
  logic [LOCAL_QID_WIDTH-1:0]  replay_queue;
  logic [LEN_WIDTH-1:0]        replay_len;
  logic [TAG_WIDTH-1:0]        replay_tag;

  // ---------------------------------------------------------------- later stages
  logic [5:0][RECORD_WIDTH-1:0] read_words;
  logic                        result_valid;
  logic [1:0]                  result_status;
  logic [1:0]                  result_buffers;
  logic [LOCAL_QID_WIDTH-1:0]  result_queue;
  logic [LEN_WIDTH-1:0]        result_len;
  logic [LEN_WIDTH-1:0]        result_first;
  logic [TAG_WIDTH-1:0]        result_tag;
  logic [2:0][ADDR_WIDTH-1:0]  result_address;
  logic [2:0][1:0]             result_pool;
  logic [COUNTERS-1:0]         events;
  logic                        unused_test;
  logic                        reset_n;

  // ---------------------------------------------------------------- test
  // The chains are stitched in the layout flow.
  assign scan_out    = 1'b0;
  assign unused_test = ^{test_mode, scan_in};

  // ---------------------------------------------------------------- reset
  // The reset is registered once in the slice, so its fan-out tree gets a
  // whole cycle. The slice leaves reset one cycle after the top, before the
  // top can send it anything.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ---------------------------------------------------------------- input register
  rxs_slice_input u_input (
    .clk             (clk),
    .rst_n           (reset_n),
    .slice_id        (slice_id),
    .cfg_small_size  (cfg_small_size),
    .cfg_medium_size (cfg_medium_size),
    .cfg_large_size  (cfg_large_size),
    .cfg_watermark   (cfg_watermark),
    .desc_valid      (desc_valid),
    .desc_replay     (desc_replay),
    .desc_qid        (desc_qid),
    .desc_len        (desc_len),
    .desc_tag        (desc_tag),
    .replay_pending  (replay_pending),
    .replay_entry    (replay_entry),
    .replay_queue    (replay_queue),
    .replay_len      (replay_len),
    .replay_tag      (replay_tag),
    .in_valid        (in_valid),
    .in_replay       (in_replay),
    .in_empty_slot   (in_empty_slot),
    .in_entry        (in_entry),
    .in_queue        (in_queue),
    .in_select       (in_select),
    .in_len          (in_len),
    .in_tag          (in_tag),
    .in_error        (in_error),
    .fits_small      (fits_small),
    .fits_medium     (fits_medium),
    .fits_large      (fits_large),
    .fits_two_large  (fits_two_large),
    .tail_small      (tail_small),
    .tail_medium     (tail_medium),
    .in_first        (in_first),
    .slice_number    (slice_number),
    .watermark       (watermark)
  );

  // ---------------------------------------------------------------- queue state
  rxs_slice_queue_state u_queue_state (
    .clk               (clk),
    .rst_n             (reset_n),
    .port_rst_n        (rst_n),
    .scan_en           (scan_en),
    .watermark         (watermark),
    .in_valid          (in_valid),
    .in_select         (in_select),
    .take_small        (take_small),
    .take_medium       (take_medium),
    .take_large        (take_large),
    .short_found       (short_found),
    .head_small        (head_small),
    .head_medium       (head_medium),
    .head_large        (head_large),
    .count_small       (count_small),
    .count_medium      (count_medium),
    .count_large       (count_large),
    .queue_enable      (queue_enable),
    .queue_policy      (queue_policy),
    .response_valid    (response_valid),
    .response_queue    (response_queue),
    .response_pool     (response_pool),
    .response_accept   (response_accept),
    .response_discard  (response_discard),
    .response_half     (response_half),
    .request_choice    (request_choice),
    .refill_candidate  (refill_candidate),
    .write_valid       (write_valid),
    .write_select      (write_select),
    .write_enable      (write_enable),
    .write_policy      (write_policy),
    .enable_flags      (enable_flags),
    .policy_flags      (policy_flags),
    .low_flags         (low_flags),
    .outstanding_flags (outstanding_flags)
  );

  // ---------------------------------------------------------------- buffer choice
  rxs_slice_choice u_choice (
    .in_valid       (in_valid),
    .in_replay      (in_replay),
    .in_error       (in_error),
    .fits_small     (fits_small),
    .fits_medium    (fits_medium),
    .fits_large     (fits_large),
    .fits_two_large (fits_two_large),
    .tail_small     (tail_small),
    .tail_medium    (tail_medium),
    .queue_enable   (queue_enable),
    .queue_policy   (queue_policy),
    .queue_parked   (queue_parked),
    .entry_free     (entry_free),
    .half_small     (head_small[2]),
    .half_medium    (head_medium[2]),
    .head_large     (head_large),
    .count_small    (count_small),
    .count_medium   (count_medium),
    .count_large    (count_large),
    .take_small     (take_small),
    .take_medium    (take_medium),
    .take_large     (take_large),
    .short_found    (short_found),
    .read_enable    (read_enable),
    .record_valid   (record_valid),
    .status         (status),
    .buffers        (buffers),
    .pool0          (pool0),
    .pool1          (pool1),
    .pool2          (pool2),
    .park_new       (park_new),
    .park_again     (park_again),
    .release_entry  (release_entry),
    .replay_served  (replay_served)
  );

  // ---------------------------------------------------------------- address cache
  rxs_slice_cache u_cache (
    .clk             (clk),
    .rst_n           (reset_n),
    .port_rst_n      (rst_n),
    .scan_en         (scan_en),
    .read_enable     (read_enable),
    .read_queue      (in_queue),
    .read_words      (read_words),
    .push            (response_accept),
    .push_sram       ({response_pool, response_half}),
    .push_queue      (response_queue),
    .push_data       (response_data),
    .refill_rsp_full (refill_rsp_full)
  );

  // ---------------------------------------------------------------- refill
  rxs_slice_refill u_refill (
    .clk              (clk),
    .rst_n            (reset_n),
    .port_rst_n       (rst_n),
    .scan_en          (scan_en),
    .slice_number     (slice_number),
    .refill_candidate (refill_candidate),
    .queue_flush      (write_valid && !write_enable ? write_select : '0),
    .refill_pending   (|outstanding_flags),
    .request_fire     (request_fire),
    .request_choice   (request_choice),
    .refill_req_valid (refill_req_valid),
    .refill_req_grant (refill_req_grant),
    .refill_req_queue (refill_req_queue),
    .refill_req_pool  (refill_req_pool),
    .refill_rsp_valid (refill_rsp_valid),
    .refill_rsp_qid   (refill_rsp_qid),
    .refill_rsp_pool  (refill_rsp_pool),
    .refill_rsp_addr  (refill_rsp_addr),
    .response_valid   (response_valid),
    .response_queue   (response_queue),
    .response_pool    (response_pool),
    .response_data    (response_data)
  );

  // ---------------------------------------------------------------- retry buffer
  rxs_slice_retry u_retry (
    .clk             (clk),
    .rst_n           (reset_n),
    .port_rst_n      (rst_n),
    .scan_en         (scan_en),
    .in_queue        (in_queue),
    .in_select       (in_select),
    .in_len          (in_len),
    .in_tag          (in_tag),
    .in_replay       (in_replay),
    .in_entry        (in_entry),
    .park_new        (park_new),
    .release_entry   (release_entry),
    .queue_parked    (queue_parked),
    .entry_free      (entry_free),
    .response_accept (response_accept),
    .response_queue  (response_queue),
    .flush_valid     (write_valid && !write_enable),
    .flush_queue     (write_queue),
    .policy_flags    (policy_flags),
    .low_flags       (low_flags),
    .parked_flags    (parked_flags),
    .pause_queue     (pause_queue),
    .replay_request  (replay_request),
    .replay_pending  (replay_pending),
    .replay_entry    (replay_entry),
    .replay_queue    (replay_queue),
    .replay_len      (replay_len),
    .replay_tag      (replay_tag)
  );

  // ---------------------------------------------------------------- credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= park_new || park_again || in_empty_slot;
    end
  end

  // ---------------------------------------------------------------- slot select and record
  rxs_slice_select u_select (
    .clk            (clk),
    .rst_n          (reset_n),
    .record_valid   (record_valid),
    .status         (status),
    .buffers        (buffers),
    .pool0          (pool0),
    .pool1          (pool1),
    .pool2          (pool2),
    .head_small     (head_small),
    .head_medium    (head_medium),
    .head_large     (head_large),
    .in_queue       (in_queue),
    .in_len         (in_len),
    .in_first       (in_first),
    .in_tag         (in_tag),
    .read_words     (read_words),
    .result_valid   (result_valid),
    .result_status  (result_status),
    .result_buffers (result_buffers),
    .result_queue   (result_queue),
    .result_len     (result_len),
    .result_first   (result_first),
    .result_tag     (result_tag),
    .result_address (result_address),
    .result_pool    (result_pool)
  );

  rxs_slice_record u_record (
    .clk            (clk),
    .rst_n          (reset_n),
    .slice_number   (slice_number),
    .result_valid   (result_valid),
    .result_status  (result_status),
    .result_buffers (result_buffers),
    .result_queue   (result_queue),
    .result_len     (result_len),
    .result_first   (result_first),
    .result_tag     (result_tag),
    .result_address (result_address),
    .result_pool    (result_pool),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data)
  );

  // ---------------------------------------------------------------- registers and counters
  assign events[COUNT_OK]         = record_valid && (status == STATUS_OK);
  assign events[COUNT_DROPPED]    = record_valid && (status == STATUS_DROPPED);
  assign events[COUNT_RETRY_FULL] = record_valid && (status == STATUS_RETRY_FULL);
  assign events[COUNT_ERROR]      = record_valid && (status == STATUS_ERROR);
  assign events[COUNT_PARKED]     = park_new;
  assign events[COUNT_REPLAYED]   = replay_served;
  assign events[COUNT_DISCARDED]  = response_discard;
  assign events[COUNT_REQUESTS]   = request_fire;

  rxs_slice_registers u_registers (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .slice_number      (slice_number),
    .reg_valid         (reg_valid),
    .reg_write         (reg_write),
    .reg_slice         (reg_slice),
    .reg_index         (reg_index),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .write_valid       (write_valid),
    .write_select      (write_select),
    .write_queue       (write_queue),
    .write_enable      (write_enable),
    .write_policy      (write_policy),
    .enable_flags      (enable_flags),
    .policy_flags      (policy_flags),
    .parked_flags      (parked_flags),
    .outstanding_flags (outstanding_flags),
    .pause_queue       (pause_queue),
    .events            (events)
  );

  // ---------------------------------------------------------------- checks
  // The checks here and in the units are held off by the reset pin as well
  // as by the registered reset, because at the first clock edges the
  // registered reset still holds its random start value.
  assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
                   response_accept |-> (response_data == $past(refill_rsp_addr)));

endmodule
