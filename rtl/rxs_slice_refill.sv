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
  input  logic [QUEUES_PER_SLICE-1:0]       queue_flush,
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

  localparam int CREDITS    = 4;
  localparam int MEMBER_W   = 3;
  localparam int GROUP_SIZE = 1 << MEMBER_W;
  localparam int GROUPS     = (QUEUES_PER_SLICE + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int GROUP_W    = LOCAL_QID_WIDTH - MEMBER_W;

  logic [POOLS*QUEUES_PER_SLICE-1:0] candidate_seen;
  logic [POOLS-1:0]                  pool_pick   [QUEUES_PER_SLICE];
  logic [1:0]                        pool_choice [QUEUES_PER_SLICE];

  logic [GROUPS-1:0][GROUP_SIZE-1:0] member_wants;
  logic [GROUPS-1:0][GROUP_SIZE-1:0] member_mask;
  logic [GROUPS-1:0][GROUP_SIZE-1:0] member_masked;
  logic [GROUPS-1:0][GROUP_SIZE-1:0] member_below_masked;
  logic [GROUPS-1:0][GROUP_SIZE-1:0] member_below_wants;
  logic [GROUPS-1:0][GROUP_SIZE-1:0] member_pick;
  logic [GROUPS-1:0][GROUP_SIZE-1:0] member_next_mask;
  logic [GROUPS-1:0][MEMBER_W-1:0]   member_index;
  logic [GROUPS-1:0][1:0]            member_pool;

  logic [GROUPS-1:0]                 group_candidate;
  logic [GROUPS-1:0]                 group_ready;
  logic [GROUPS-1:0]                 group_wants;
  logic [GROUPS-1:0]                 group_mask;
  logic [GROUPS-1:0]                 group_masked;
  logic                              group_any_masked;
  logic [GROUPS-1:0]                 group_below_masked;
  logic [GROUPS-1:0]                 group_below_wants;
  logic [GROUPS-1:0]                 group_select;

  logic [QUEUES_PER_SLICE-1:0]       request_select;
  logic [GROUP_W-1:0]                request_group;
  logic [MEMBER_W-1:0]               request_member;
  logic [1:0]                        request_pool;
  logic [2:0]                        credits;
  logic [2:0]                        credits_next;
  logic                              credit_left;
  logic                              grant_seen;
  logic                              port_valid;
  logic [QID_WIDTH-1:0]              port_qid;
  logic                              data_enable;
  logic                              data_clk;

  // ---------------------------------------------------------------- candidates by queue
  // The candidates are registered to keep the pick off the watermark
  // compares. The queue state shows a granted pool as outstanding, and a
  // disabled queue as disabled, only one cycle later, so both are taken out
  // as the register loads.
  //
  // Each group's wish is registered beside them without that correction, so
  // the group level starts from registers. A group whose only candidate was
  // granted or disabled in the last cycle can thus win a cycle in which
  // nothing fires. After a grant the round robin has just passed that group,
  // so the cycle is lost only when no other group has a candidate.
  always_comb begin
    group_candidate = '0;
    for (int q = 0; q < QUEUES_PER_SLICE; q++) begin
      group_candidate[q / GROUP_SIZE] = group_candidate[q / GROUP_SIZE] | (|refill_candidate[POOLS*q +: POOLS]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_seen <= '0;
      group_wants    <= '0;
    end else begin
      for (int q = 0; q < QUEUES_PER_SLICE; q++) begin
        candidate_seen[POOLS*q +: POOLS] <= refill_candidate[POOLS*q +: POOLS] & ~request_choice[POOLS*q +: POOLS]
                                            & {POOLS{!queue_flush[q]}};
      end
      group_wants <= group_candidate;
    end
  end

  always_comb begin
    member_wants = '0;
    for (int q = 0; q < QUEUES_PER_SLICE; q++) begin
      member_wants[q / GROUP_SIZE][q % GROUP_SIZE] = |candidate_seen[POOLS*q +: POOLS];
      pool_pick[q] = '0;
      if (candidate_seen[POOLS*q+int'(POOL_SMALL)]) begin
        pool_pick[q][POOL_SMALL] = 1'b1;
        pool_choice[q]           = POOL_SMALL;
      end else if (candidate_seen[POOLS*q+int'(POOL_MEDIUM)]) begin
        pool_pick[q][POOL_MEDIUM] = 1'b1;
        pool_choice[q]            = POOL_MEDIUM;
      end else begin
        pool_pick[q][POOL_LARGE] = 1'b1;
        pool_choice[q]           = POOL_LARGE;
      end
    end
  end

  // ---------------------------------------------------------------- round robin in two levels
  // Groups of eight queues are picked in turn, and each group picks its own
  // queues in turn, so no path crosses all queues in one chain. At each level
  // the lowest candidate above the last grant wins, else the lowest one. The
  // prefix ORs run in doubling steps, and because the grant is the lowest
  // choice, its prefix also marks the positions above it.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      member_masked[g]       = member_wants[g] & member_mask[g];
      member_below_masked[g] = member_masked[g] << 1;
      member_below_wants[g]  = member_wants[g] << 1;
      for (int step = 1; step < GROUP_SIZE; step = step * 2) begin
        member_below_masked[g] = member_below_masked[g] | (member_below_masked[g] << step);
        member_below_wants[g]  = member_below_wants[g] | (member_below_wants[g] << step);
      end
      if (|member_masked[g]) begin
        member_pick[g]      = member_masked[g] & ~member_below_masked[g];
        member_next_mask[g] = member_below_masked[g];
      end else begin
        member_pick[g]      = member_wants[g] & ~member_below_wants[g];
        member_next_mask[g] = member_below_wants[g];
      end
      group_ready[g] = |member_wants[g];
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      member_index[g] = '0;
      member_pool[g]  = '0;
      for (int i = 0; i < GROUP_SIZE; i++) begin
        if (g * GROUP_SIZE + i < QUEUES_PER_SLICE) begin
          member_index[g] = member_index[g] | (member_pick[g][i] ? MEMBER_W'(i) : '0);
          member_pool[g]  = member_pool[g] | (member_pick[g][i] ? pool_choice[g * GROUP_SIZE + i] : 2'd0);
        end
      end
    end
  end

  assign group_masked     = group_wants & group_mask;
  assign group_any_masked = |group_masked;

  always_comb begin
    group_below_masked = group_masked << 1;
    group_below_wants  = group_wants << 1;
    for (int step = 1; step < GROUPS; step = step * 2) begin
      group_below_masked = group_below_masked | (group_below_masked << step);
      group_below_wants  = group_below_wants | (group_below_wants << step);
    end
  end

  assign credit_left  = credits != 3'd0;
  assign group_select = !credit_left ? '0 : (group_any_masked ? (group_masked & ~group_below_masked)
                                                              : (group_wants & ~group_below_wants));
  assign request_fire = |(group_select & group_ready);

  always_comb begin
    for (int q = 0; q < QUEUES_PER_SLICE; q++) begin
      request_select[q]                = group_select[q / GROUP_SIZE] && member_pick[q / GROUP_SIZE][q % GROUP_SIZE];
      request_choice[POOLS*q +: POOLS] = request_select[q] ? pool_pick[q] : '0;
    end
  end

  always_comb begin
    request_group  = '0;
    request_member = '0;
    request_pool   = '0;
    for (int g = 0; g < GROUPS; g++) begin
      request_group  = request_group | (group_select[g] ? GROUP_W'(g) : '0);
      request_member = request_member | (group_select[g] ? member_index[g] : '0);
      request_pool   = request_pool | (group_select[g] ? member_pool[g] : 2'd0);
    end
  end

  // ---------------------------------------------------------------- request register and credits
  // The count is formed for both outcomes of the late request, which only
  // selects one.
  assign credits_next = request_fire ? (grant_seen ? credits : credits - 3'd1)
                                     : (grant_seen ? credits + 3'd1 : credits);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_mask       <= '0;
      member_mask      <= '0;
      refill_req_valid <= 1'b0;
      refill_req_queue <= '0;
      refill_req_pool  <= '0;
      grant_seen       <= 1'b0;
      credits          <= 3'(CREDITS);
    end else begin
      refill_req_valid <= request_fire;
      grant_seen       <= refill_req_grant;
      credits          <= credits_next;
      if (request_fire) begin
        group_mask       <= group_any_masked ? group_below_masked : group_below_wants;
        refill_req_queue <= {request_group, request_member};
        refill_req_pool  <= request_pool;
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (group_select[g] && group_ready[g]) begin
          member_mask[g] <= member_next_mask[g];
        end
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
