// ============================================================================
// rxs_slice_input.sv : slice input register and length classes
// ============================================================================

module rxs_slice_input
  import rxs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // ---------------------------------------------------------------- settings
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

  // ---------------------------------------------------------------- replay candidate
  input  logic                        replay_pending,
  input  logic [2:0]                  replay_entry,
  input  logic [LOCAL_QID_WIDTH-1:0]  replay_queue,
  input  logic [LEN_WIDTH-1:0]        replay_len,
  input  logic [TAG_WIDTH-1:0]        replay_tag,

  // ---------------------------------------------------------------- input register
  output logic                        in_valid,
  output logic                        in_replay,
  output logic                        in_empty_slot,
  output logic [2:0]                  in_entry,
  output logic [LOCAL_QID_WIDTH-1:0]  in_queue,
  output logic [QUEUES_PER_SLICE-1:0] in_select,
  output logic [LEN_WIDTH-1:0]        in_len,
  output logic [TAG_WIDTH-1:0]        in_tag,

  // ---------------------------------------------------------------- length classes
  output logic                        in_error,
  output logic                        fits_small,
  output logic                        fits_medium,
  output logic                        fits_large,
  output logic                        fits_two_large,
  output logic                        tail_small,
  output logic                        tail_medium,

  // ---------------------------------------------------------------- leading fragment
  output logic [LEN_WIDTH-1:0]        in_first,

  // ---------------------------------------------------------------- registered settings
  output logic [2:0]                  slice_number,
  output logic [5:0]                  watermark
);

  localparam int SUM_WIDTH = LEN_WIDTH + 2;

  logic [LEN_WIDTH-1:0]        small_setting;
  logic [LEN_WIDTH-1:0]        medium_setting;
  logic [LEN_WIDTH-1:0]        large_setting;
  logic [LEN_WIDTH-1:0]        small_size;
  logic [LEN_WIDTH-1:0]        medium_size;
  logic [LEN_WIDTH-1:0]        large_size;
  logic [SUM_WIDTH-1:0]        double_large;
  logic [SUM_WIDTH-1:0]        triple_large;
  logic [SUM_WIDTH-1:0]        large_plus_small;
  logic [SUM_WIDTH-1:0]        large_plus_medium;
  logic [SUM_WIDTH-1:0]        double_large_plus_small;
  logic [SUM_WIDTH-1:0]        double_large_plus_medium;

  logic                        slot_mine;
  logic [LOCAL_QID_WIDTH-1:0]  descriptor_queue;
  logic [QUEUES_PER_SLICE-1:0] descriptor_select;
  logic [QUEUES_PER_SLICE-1:0] replay_select;
  logic                        in_queue_error;
  logic [SUM_WIDTH-1:0]        length;

  // ---------------------------------------------------------------- settings
  // A size can be written while descriptors flow. The sizes are registered at
  // the pins, then registered again beside the sums formed from the same
  // copy, so every compare of one packet sees one value of each size and no
  // port path holds an adder.
  always_ff @(posedge clk) begin
    slice_number   <= slice_id;
    small_setting  <= cfg_small_size;
    medium_setting <= cfg_medium_size;
    large_setting  <= cfg_large_size;
    watermark      <= cfg_watermark;
  end

  always_ff @(posedge clk) begin
    small_size               <= small_setting;
    medium_size              <= medium_setting;
    large_size               <= large_setting;
    double_large             <= {1'b0, large_setting, 1'b0};
    triple_large             <= {1'b0, large_setting, 1'b0} + {2'b00, large_setting};
    large_plus_small         <= {2'b00, large_setting} + {2'b00, small_setting};
    large_plus_medium        <= {2'b00, large_setting} + {2'b00, medium_setting};
    double_large_plus_small  <= {1'b0, large_setting, 1'b0} + {2'b00, small_setting};
    double_large_plus_medium <= {1'b0, large_setting, 1'b0} + {2'b00, medium_setting};
  end

  // ---------------------------------------------------------------- queue decode
  // A replay slot never comes with a descriptor, so desc_replay alone picks
  // the source. The slice match only decides whether the stage is valid.
  assign descriptor_queue = desc_qid[QID_WIDTH-1:3];
  assign slot_mine        = desc_replay && (desc_qid[2:0] == slice_number);

  always_comb begin
    for (int q = 0; q < QUEUES_PER_SLICE; q++) begin
      descriptor_select[q] = (descriptor_queue == LOCAL_QID_WIDTH'(q));
      replay_select[q]     = (replay_queue == LOCAL_QID_WIDTH'(q));
    end
  end

  // ---------------------------------------------------------------- input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid      <= 1'b0;
      in_replay     <= 1'b0;
      in_empty_slot <= 1'b0;
    end else begin
      in_valid      <= (desc_valid && (desc_qid[2:0] == slice_number)) || (slot_mine && replay_pending);
      in_replay     <= slot_mine && replay_pending;
      in_empty_slot <= slot_mine && !replay_pending;
    end
  end

  always_ff @(posedge clk) begin
    in_entry  <= replay_entry;
    in_queue  <= desc_replay ? replay_queue : descriptor_queue;
    in_select <= desc_replay ? replay_select : descriptor_select;
    in_len    <= desc_replay ? replay_len : desc_len;
    in_tag    <= desc_replay ? replay_tag : desc_tag;
  end

  // ---------------------------------------------------------------- length classes
  // These compares run beside the queue state read, which takes longer.
  assign length         = {2'b00, in_len};
  assign fits_small     = in_len <= small_size;
  assign fits_medium    = in_len <= medium_size;
  assign fits_large     = in_len <= large_size;
  assign fits_two_large = length <= double_large;
  assign tail_small     = fits_two_large ? (length <= large_plus_small) : (length <= double_large_plus_small);
  assign tail_medium    = fits_two_large ? (length <= large_plus_medium) : (length <= double_large_plus_medium);

  // The record's leading fragment travels with the packet, so it comes from
  // the same LARGE_SIZE as the buffer choice.
  assign in_first = fits_large ? in_len : large_size;

  generate
    if (QUEUES_PER_SLICE < (1 << LOCAL_QID_WIDTH)) begin : g_queue_range
      assign in_queue_error = in_queue >= LOCAL_QID_WIDTH'(QUEUES_PER_SLICE);
    end else begin : g_full_range
      assign in_queue_error = 1'b0;
    end
  endgenerate

  assign in_error = (in_len == '0) || (length > triple_large) || in_queue_error;

endmodule
