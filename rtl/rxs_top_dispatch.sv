// ============================================================================
// rxs_top_dispatch.sv : descriptor input register, credits and replay slots
// ============================================================================

module rxs_top_dispatch
  import rxs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // ---------------------------------------------------------------- descriptor port
  input  logic                  desc_valid,
  output logic                  desc_ready,
  input  logic [QID_WIDTH-1:0]  desc_qid,
  input  logic [LEN_WIDTH-1:0]  desc_len,
  input  logic [TAG_WIDTH-1:0]  desc_tag,

  // ---------------------------------------------------------------- broadcast to the slices
  output logic                  slice_desc_valid,
  output logic                  slice_desc_replay,
  output logic [QID_WIDTH-1:0]  slice_desc_qid,
  output logic [LEN_WIDTH-1:0]  slice_desc_len,
  output logic [TAG_WIDTH-1:0]  slice_desc_tag,

  // ---------------------------------------------------------------- credits and replay
  input  logic [SLICES-1:0]     credit_return,
  input  logic [SLICES-1:0]     replay_request,
  input  logic                  record_pop
);

  localparam int CREDIT_WIDTH = $clog2(RECORD_QUEUE_DEPTH + 1) + 1;

  logic                    accept;
  logic [CREDIT_WIDTH-1:0] used;
  logic [CREDIT_WIDTH-1:0] used_worst;
  logic [CREDIT_WIDTH-1:0] returned_count;
  logic [SLICES-1:0]       returned;
  logic                    popped;
  logic                    credit_free;

  logic [SLICES-1:0]       pending;
  logic                    replay_chosen_valid;
  logic [SLICES-1:0]       replay_chosen_mask;
  logic [2:0]              replay_chosen;
  logic                    grant;
  logic                    slot_due;
  logic [2:0]              slot_slice;

  assign accept = desc_valid && desc_ready;

  // ---------------------------------------------------------------- slice inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= '0;
      popped   <= 1'b0;
    end else begin
      returned <= credit_return;
      popped   <= record_pop;
    end
  end

  always_comb begin
    returned_count = '0;
    for (int s = 0; s < SLICES; s++) begin
      returned_count = returned_count + CREDIT_WIDTH'(returned[s]);
    end
  end

  // ---------------------------------------------------------------- credit check
  // used leaves out the descriptor held in slice_desc_valid, to keep
  // desc_valid away from the adders. The check counts the open slot as taken
  // whether the classifier uses it or not.
  assign used_worst  = used + CREDIT_WIDTH'(slice_desc_valid) + CREDIT_WIDTH'(desc_ready)
                     - returned_count - CREDIT_WIDTH'(popped);
  assign credit_free = used_worst < CREDIT_WIDTH'(RECORD_QUEUE_DEPTH);

  // ---------------------------------------------------------------- replay slots
  rxs_top_arbiter u_replay_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (pending),
    .advance      (credit_free),
    .chosen_valid (replay_chosen_valid),
    .chosen_mask  (replay_chosen_mask),
    .chosen       (replay_chosen)
  );

  assign grant = replay_chosen_valid && credit_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending    <= '0;
      slot_due   <= 1'b0;
      slot_slice <= '0;
    end else begin
      pending    <= (pending & ~(replay_chosen_mask & {SLICES{grant}})) | replay_request;
      slot_due   <= grant;
      slot_slice <= replay_chosen;
    end
  end

  // ---------------------------------------------------------------- credits and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used       <= '0;
      desc_ready <= 1'b0;
    end else begin
      used       <= used + CREDIT_WIDTH'(slice_desc_valid) + CREDIT_WIDTH'(grant)
                  - returned_count - CREDIT_WIDTH'(popped);
      desc_ready <= credit_free && !grant;
    end
  end

  // ---------------------------------------------------------------- descriptor broadcast
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_desc_valid  <= 1'b0;
      slice_desc_replay <= 1'b0;
    end else begin
      slice_desc_valid  <= accept;
      slice_desc_replay <= slot_due;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      slice_desc_qid <= desc_qid;
      slice_desc_len <= desc_len;
      slice_desc_tag <= desc_tag;
    end else if (slot_due) begin
      slice_desc_qid <= QID_WIDTH'(slot_slice);
    end
  end

  // ---------------------------------------------------------------- checks
  credit_in_range : assert property (@(posedge clk) disable iff (!rst_n)
    used + CREDIT_WIDTH'(slice_desc_valid) <= CREDIT_WIDTH'(RECORD_QUEUE_DEPTH));

  slot_without_descriptor : assert property (@(posedge clk) disable iff (!rst_n)
    slot_due |-> !desc_ready);

endmodule
