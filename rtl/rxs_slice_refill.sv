// ============================================================================
// rxs_slice_refill.sv : refill requests, credits and response register
// ============================================================================

module rxs_slice_refill
  import rxs_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  // slice reset pin, read by the checks only
  input  logic                              port_rst_n,
  input  logic                              scan_en,
  input  logic [2:0]                        slice_number,

  // ---------------------------------------------------------------- request
  input  logic [POOLS*QUEUES_PER_SLICE-1:0] refill_candidate,
  input  logic [QUEUES_PER_SLICE-1:0]       enable_flags,
  input  logic                              refill_pending,
  output logic                              request_fire,
  output logic [POOLS*QUEUES_PER_SLICE-1:0] request_choice,
  output logic                              refill_req_valid,
  input  logic                              refill_req_grant,
  output logic [LOCAL_QID_WIDTH-1:0]        refill_req_queue,
  output logic [1:0]                        refill_req_pool,

  // ---------------------------------------------------------------- response
  input  logic                              refill_rsp_valid,
  input  logic [QID_WIDTH-1:0]              refill_rsp_qid,
  input  logic [1:0]                        refill_rsp_pool,
  input  logic [RECORD_WIDTH-1:0]           refill_rsp_addr,
  output logic                              response_valid,
  output logic [LOCAL_QID_WIDTH-1:0]        response_queue,
  output logic [1:0]                        response_pool,
  output logic [RECORD_WIDTH-1:0]           response_data
);

  localparam int CREDITS = 4;

  logic [POOLS*QUEUES_PER_SLICE-1:0] candidate_seen;
  logic [POOLS*QUEUES_PER_SLICE-1:0] candidate;
  logic [QUEUES_PER_SLICE-1:0] last_select;
  logic [1:0]                  last_pool;
  logic [QUEUES_PER_SLICE-1:0] wants;
  logic [QUEUES_PER_SLICE-1:0] masked;
  logic                        any_masked;
  logic [QUEUES_PER_SLICE-1:0] below_masked;
  logic [QUEUES_PER_SLICE-1:0] below_wants;
  logic [QUEUES_PER_SLICE-1:0] priority_mask;
  logic [QUEUES_PER_SLICE-1:0] request_select;
  logic [POOLS-1:0]            pool_pick [QUEUES_PER_SLICE];
  logic [1:0]                  pool_choice [QUEUES_PER_SLICE];
  logic [LOCAL_QID_WIDTH-1:0]  request_queue;
  logic [1:0]                  request_pool;
  logic [2:0]                  credits;
  logic                        grant_seen;
  logic                        port_valid;
  logic [QID_WIDTH-1:0]        port_qid;
  logic                        data_enable;
  logic                        data_clk;

  // ---------------------------------------------------------------- candidates by queue
  // The candidates are registered to keep the arbiter off the watermark
  // compares. The register is one cycle old, so the queue and pool granted in
  // the last cycle are masked, and so are queues disabled since then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_seen <= '0;
      last_select    <= '0;
      last_pool      <= '0;
    end else begin
      candidate_seen <= refill_candidate;
      last_select    <= request_select;
      last_pool      <= request_pool;
    end
  end

  always_comb begin
    for (int q = 0; q < QUEUES_PER_SLICE; q++) begin
      for (int p = 0; p < POOLS; p++) begin
        candidate[POOLS*q+p] = candidate_seen[POOLS*q+p] && enable_flags[q] && !(last_select[q] && (last_pool == 2'(p)));
      end
    end
  end

  always_comb begin
    for (int q = 0; q < QUEUES_PER_SLICE; q++) begin
      wants[q] = |candidate[POOLS*q +: POOLS];
      pool_pick[q] = '0;
      if (candidate[POOLS*q+int'(POOL_SMALL)]) begin
        pool_pick[q][POOL_SMALL] = 1'b1;
        pool_choice[q]           = POOL_SMALL;
      end else if (candidate[POOLS*q+int'(POOL_MEDIUM)]) begin
        pool_pick[q][POOL_MEDIUM] = 1'b1;
        pool_choice[q]            = POOL_MEDIUM;
      end else begin
        pool_pick[q][POOL_LARGE] = 1'b1;
        pool_choice[q]           = POOL_LARGE;
      end
    end
  end

  // ---------------------------------------------------------------- round robin over queues
  // The lowest candidate above the last granted queue wins, else the lowest
  // candidate. Both prefix ORs run side by side in doubling steps, to keep
  // them at log depth. Because the grant is the lowest choice, its prefix
  // also marks the queues above it, which the next choice prefers.
  assign masked     = wants & priority_mask;
  assign any_masked = |masked;

  always_comb begin
    below_masked = masked << 1;
    below_wants  = wants << 1;
    for (int step = 1; step < QUEUES_PER_SLICE; step = step * 2) begin
      below_masked = below_masked | (below_masked << step);
      below_wants  = below_wants | (below_wants << step);
    end
  end

  assign request_fire   = (credits != 3'd0) && (|wants);
  assign request_select = !request_fire ? '0 : (any_masked ? (masked & ~below_masked) : (wants & ~below_wants));

  always_comb begin
    for (int q = 0; q < QUEUES_PER_SLICE; q++) begin
      request_choice[POOLS*q +: POOLS] = request_select[q] ? pool_pick[q] : '0;
    end
  end

  always_comb begin
    request_queue = '0;
    request_pool  = '0;
    for (int q = 0; q < QUEUES_PER_SLICE; q++) begin
      request_queue = request_queue | (request_select[q] ? LOCAL_QID_WIDTH'(q) : '0);
      request_pool  = request_pool | (request_select[q] ? pool_choice[q] : 2'd0);
    end
  end

  // ---------------------------------------------------------------- request register and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask    <= '0;
      refill_req_valid <= 1'b0;
      refill_req_queue <= '0;
      refill_req_pool  <= '0;
      grant_seen       <= 1'b0;
      credits          <= 3'(CREDITS);
    end else begin
      refill_req_valid <= request_fire;
      grant_seen       <= refill_req_grant;
      credits          <= credits - 3'(request_fire) + 3'(grant_seen);
      if (request_fire) begin
        priority_mask    <= any_masked ? below_masked : below_wants;
        refill_req_queue <= request_queue;
        refill_req_pool  <= request_pool;
      end
    end
  end

  // ---------------------------------------------------------------- response register
  // The broadcast is registered as it stands and the slice match is made
  // behind the register, so no port drives logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= refill_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_qid      <= refill_rsp_qid;
    response_pool <= refill_rsp_pool;
  end

  assign response_valid = port_valid && (port_qid[2:0] == slice_number);
  assign response_queue = port_qid[QID_WIDTH-1:3];

  // The data register is clocked in every cycle after which a refill of the
  // slice is outstanding, because only such a response can be accepted.
  // The enable thus comes from registers and not from the port.
  assign data_enable = refill_pending || request_fire;

  rxs_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_enable),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    response_data <= refill_rsp_addr;
  end

  // ---------------------------------------------------------------- checks
  assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n)
                   credits <= 3'(CREDITS));

endmodule
