// ============================================================================
// rxs_top_refill.sv : refill request arbiter and response broadcast
// ============================================================================

module rxs_top_refill
  import rxs_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic                                    control_rst_n,
  output logic [EPOCH_WIDTH-1:0]                  epoch,

  // ---------------------------------------------------------------- slice requests
  input  logic [SLICES-1:0]                       slice_req_valid,
  input  logic [SLICES-1:0][LOCAL_QID_WIDTH-1:0]  slice_req_queue,
  input  logic [SLICES-1:0][1:0]                  slice_req_pool,
  output logic [SLICES-1:0]                       slice_req_grant,

  // ---------------------------------------------------------------- request port
  output logic                                    refill_req_valid,
  input  logic                                    refill_req_ready,
  output logic [QID_WIDTH-1:0]                    refill_req_qid,
  output logic [1:0]                              refill_req_pool,
  output logic [EPOCH_WIDTH-1:0]                  refill_req_tag,

  // ---------------------------------------------------------------- response port
  input  logic                                    refill_rsp_valid,
  output logic                                    refill_rsp_ready,
  input  logic [QID_WIDTH-1:0]                    refill_rsp_qid,
  input  logic [1:0]                              refill_rsp_pool,
  input  logic [EPOCH_WIDTH-1:0]                  refill_rsp_tag,
  input  logic [RECORD_WIDTH-1:0]                 refill_rsp_addr,

  // ---------------------------------------------------------------- response broadcast
  output logic                                    slice_rsp_valid,
  output logic [QID_WIDTH-1:0]                    slice_rsp_qid,
  output logic [1:0]                              slice_rsp_pool,
  output logic [RECORD_WIDTH-1:0]                 slice_rsp_addr,
  input  logic [SLICES-1:0]                       slice_rsp_full,
  output logic                                    stale_response
);

  localparam int REQUEST_CREDITS = 4;
  localparam int REQUEST_WIDTH   = LOCAL_QID_WIDTH + 2;
  localparam int POINTER_WIDTH   = $clog2(REQUEST_CREDITS);
  localparam int FILL_WIDTH      = $clog2(REQUEST_CREDITS + 1);

  logic                       core_reset_state;
  logic                       core_reset_seen;
  logic [SLICES-1:0]          queued;
  logic [SLICES-1:0][REQUEST_WIDTH-1:0] head;
  logic                       chosen_valid;
  logic [SLICES-1:0]          chosen_mask;
  logic [2:0]                 chosen;
  logic [REQUEST_WIDTH-1:0]   chosen_head;
  logic                       issue;
  logic [QID_WIDTH-1:0]       issue_qid;
  logic [1:0]                 issue_pool;
  logic                       skid_valid;
  logic [QID_WIDTH-1:0]       skid_qid;
  logic [1:0]                 skid_pool;
  logic                       port_free;
  logic                       response_accept;
  logic                       response_current;
  logic                       response_clk;

  // ---------------------------------------------------------------- epoch
  // The epoch has no reset of its own. It is cleared while the core and the
  // control domain are both in reset, and a core reset alone advances it
  // once. The start of a core reset is asserted asynchronously, so it is
  // synchronized before it advances the count, and the count changes only
  // while rst_n is low.
  rxs_sync u_reset_state_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (!rst_n),
    .sync_out (core_reset_state)
  );

  always_ff @(posedge clk) begin
    core_reset_seen <= core_reset_state;
    if (!rst_n && !control_rst_n) begin
      epoch <= '0;
    end else if (!rst_n && core_reset_state && !core_reset_seen) begin
      epoch <= epoch + 1'b1;
    end
  end

  assign refill_req_tag = epoch;

  // Requests and EPOCH see one value while the core runs
  epoch_held : assert property (@(posedge clk)
    rst_n && $past(rst_n) |-> $stable(epoch));

  // ---------------------------------------------------------------- request queues
  // One entry per request credit
  for (genvar s = 0; s < SLICES; s++) begin : g_request_queue
    logic [REQUEST_CREDITS-1:0][REQUEST_WIDTH-1:0] entry;
    logic [POINTER_WIDTH-1:0]                      write_pointer;
    logic [POINTER_WIDTH-1:0]                      read_pointer;
    logic [FILL_WIDTH-1:0]                         fill;
    logic                                          take;

    assign take      = issue && chosen_mask[s];
    assign queued[s] = fill != '0;
    assign head[s]   = entry[read_pointer];

    always_ff @(posedge clk) begin
      if (slice_req_valid[s]) begin
        entry[write_pointer] <= {slice_req_queue[s], slice_req_pool[s]};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        fill          <= '0;
      end else begin
        if (slice_req_valid[s]) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (take) begin
          read_pointer <= read_pointer + 1'b1;
        end
        fill <= fill + FILL_WIDTH'(slice_req_valid[s]) - FILL_WIDTH'(take);
      end
    end

    within_credits : assert property (@(posedge clk) disable iff (!rst_n)
      slice_req_valid[s] |-> fill < FILL_WIDTH'(REQUEST_CREDITS) || take);
  end

  // ---------------------------------------------------------------- arbiter
  rxs_top_arbiter u_request_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (queued),
    .advance      (!skid_valid),
    .chosen_valid (chosen_valid),
    .chosen_mask  (chosen_mask),
    .chosen       (chosen)
  );

  always_comb begin
    chosen_head = '0;
    for (int s = 0; s < SLICES; s++) begin
      chosen_head = chosen_head | (head[s] & {REQUEST_WIDTH{chosen_mask[s]}});
    end
  end

  assign issue      = chosen_valid && !skid_valid;
  assign issue_qid  = {chosen_head[REQUEST_WIDTH-1:2], chosen};
  assign issue_pool = chosen_head[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_req_grant <= '0;
    end else begin
      slice_req_grant <= chosen_mask & {SLICES{issue}};
    end
  end

  // ---------------------------------------------------------------- request port and skid
  assign port_free = !refill_req_valid || refill_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_req_valid <= 1'b0;
      skid_valid       <= 1'b0;
    end else if (port_free) begin
      refill_req_valid <= skid_valid || issue;
      skid_valid       <= 1'b0;
    end else if (issue) begin
      skid_valid       <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_req_qid  <= '0;
      refill_req_pool <= '0;
    end else if (port_free && skid_valid) begin
      refill_req_qid  <= skid_qid;
      refill_req_pool <= skid_pool;
    end else if (port_free && issue) begin
      refill_req_qid  <= issue_qid;
      refill_req_pool <= issue_pool;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_free && issue) begin
      skid_qid  <= issue_qid;
      skid_pool <= issue_pool;
    end
  end

  // ---------------------------------------------------------------- response register
  assign response_accept  = refill_rsp_valid && refill_rsp_ready;
  assign response_current = refill_rsp_tag == epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_rsp_valid  <= 1'b0;
      stale_response   <= 1'b0;
      refill_rsp_ready <= 1'b0;
    end else begin
      slice_rsp_valid  <= response_accept && response_current;
      stale_response   <= response_accept && !response_current;
      refill_rsp_ready <= !(|slice_rsp_full);
    end
  end

  rxs_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (response_accept),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    slice_rsp_qid  <= refill_rsp_qid;
    slice_rsp_pool <= refill_rsp_pool;
    slice_rsp_addr <= refill_rsp_addr;
  end

endmodule
