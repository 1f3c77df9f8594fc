// ============================================================================
// rxs_slice_queue_state.sv : per-queue pool rings and flags
// ============================================================================

module rxs_slice_queue_state
  import rxs_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  // slice reset pin, read by the checks only
  input  logic                              port_rst_n,
  input  logic                              scan_en,
  input  logic [5:0]                        watermark,

  // ---------------------------------------------------------------- packet port
  input  logic                              in_valid,
  input  logic [QUEUES_PER_SLICE-1:0]       in_select,
  input  logic                              take_small,
  input  logic                              take_medium,
  input  logic [1:0]                        take_large,
  input  logic [2:0]                        short_found,
  output logic [2:0]                        head_small,
  output logic [2:0]                        head_medium,
  output logic [2:0]                        head_large,
  output logic [3:0]                        count_small,
  output logic [3:0]                        count_medium,
  output logic [3:0]                        count_large,
  output logic                              queue_enable,
  output logic                              queue_policy,

  // ---------------------------------------------------------------- refill response port
  input  logic                              response_valid,
  input  logic [LOCAL_QID_WIDTH-1:0]        response_queue,
  input  logic [1:0]                        response_pool,
  output logic                              response_accept,
  output logic                              response_discard,
  output logic                              response_half,

  // ---------------------------------------------------------------- refill request
  input  logic [POOLS*QUEUES_PER_SLICE-1:0] request_choice,
  output logic [POOLS*QUEUES_PER_SLICE-1:0] refill_candidate,

  // ---------------------------------------------------------------- register writes
  input  logic                              write_valid,
  input  logic [QUEUES_PER_SLICE-1:0]       write_select,
  input  logic                              write_enable,
  input  logic                              write_policy,

  // ---------------------------------------------------------------- per-queue flags
  output logic [QUEUES_PER_SLICE-1:0]       enable_flags,
  output logic [QUEUES_PER_SLICE-1:0]       policy_flags,
  output logic [QUEUES_PER_SLICE-1:0]       low_flags,
  output logic [QUEUES_PER_SLICE-1:0]       outstanding_flags
);

  logic [POOLS-1:0][2:0] head_bank  [QUEUES_PER_SLICE];
  logic [POOLS-1:0][3:0] count_bank [QUEUES_PER_SLICE];
  logic [POOLS-1:0]      outstanding[QUEUES_PER_SLICE];
  logic [POOLS-1:0]      short_bank [QUEUES_PER_SLICE];

  logic [POOLS-1:0][2:0] packet_head;
  logic [POOLS-1:0][3:0] packet_count;
  logic [POOLS-1:0][2:0] packet_head_next;
  logic [POOLS-1:0][3:0] packet_count_next;
  logic [POOLS-1:0][1:0] taken;
  logic [POOLS-1:0][1:0] watermark_less_one;

  logic [QUEUES_PER_SLICE-1:0] response_select;
  logic [POOLS-1:0]            response_pool_select;
  logic                        response_pool_valid;
  logic                        response_outstanding;
  logic                        response_enable;
  logic [2:0]                  response_head;
  logic [3:0]                  response_count;
  logic [2:0]                  response_tail;
  logic [QUEUES_PER_SLICE-1:0] flush;

  assign watermark_less_one[POOL_SMALL]  = watermark[1:0];
  assign watermark_less_one[POOL_MEDIUM] = watermark[3:2];
  assign watermark_less_one[POOL_LARGE]  = watermark[5:4];

  assign flush = write_valid && !write_enable ? write_select : '0;

  // ---------------------------------------------------------------- packet read
  always_comb begin
    packet_head  = '0;
    packet_count = '0;
    queue_enable = 1'b0;
    queue_policy = 1'b0;
    for (int q = 0; q < QUEUES_PER_SLICE; q++) begin
      packet_head  = packet_head | (in_select[q] ? head_bank[q] : '0);
      packet_count = packet_count | (in_select[q] ? count_bank[q] : '0);
      queue_enable = queue_enable | (in_select[q] & enable_flags[q]);
      queue_policy = queue_policy | (in_select[q] & policy_flags[q]);
    end
  end

  assign head_small   = packet_head[POOL_SMALL];
  assign head_medium  = packet_head[POOL_MEDIUM];
  assign head_large   = packet_head[POOL_LARGE];
  assign count_small  = packet_count[POOL_SMALL];
  assign count_medium = packet_count[POOL_MEDIUM];
  assign count_large  = packet_count[POOL_LARGE];

  // ---------------------------------------------------------------- packet update
  assign taken[POOL_SMALL]  = {1'b0, take_small};
  assign taken[POOL_MEDIUM] = {1'b0, take_medium};
  assign taken[POOL_LARGE]  = take_large;

  always_comb begin
    for (int p = 0; p < POOLS; p++) begin
      packet_head_next[p]  = packet_head[p] + 3'(taken[p]);
      packet_count_next[p] = packet_count[p] - 4'(taken[p]);
    end
  end

  // ---------------------------------------------------------------- response read
  always_comb begin
    for (int q = 0; q < QUEUES_PER_SLICE; q++) begin
      response_select[q] = (response_queue == LOCAL_QID_WIDTH'(q));
    end
    for (int p = 0; p < POOLS; p++) begin
      response_pool_select[p] = (response_pool == 2'(p));
    end
  end

  assign response_pool_valid = |response_pool_select;

  always_comb begin
    response_outstanding = 1'b0;
    response_enable      = 1'b0;
    response_head        = '0;
    response_count       = '0;
    for (int q = 0; q < QUEUES_PER_SLICE; q++) begin
      for (int p = 0; p < POOLS; p++) begin
        if (response_select[q] && response_pool_select[p]) begin
          response_outstanding = response_outstanding | outstanding[q][p];
          response_head        = response_head | head_bank[q][p];
          response_count       = response_count | count_bank[q][p];
        end
      end
      response_enable = response_enable | (response_select[q] & enable_flags[q]);
    end
  end

  // Only refills move the tail, four slots at a time, so head plus count
  // always points at the first slot of the empty half.
  assign response_tail    = response_head + response_count[2:0];
  assign response_half    = response_tail[2];
  assign response_accept  = response_valid && response_pool_valid && response_outstanding && response_enable;
  assign response_discard = response_valid && !response_accept;

  // ---------------------------------------------------------------- queue rings
  for (genvar q = 0; q < QUEUES_PER_SLICE; q++) begin : g_queue
    logic                  touched;
    logic                  ring_clk;
    logic [POOLS-1:0]      added;
    logic [POOLS-1:0][2:0] head_next;
    logic [POOLS-1:0][3:0] count_base;
    logic [POOLS-1:0][3:0] count_next;
    logic [POOLS-1:0][2:0] head_register;
    logic [POOLS-1:0][3:0] count_register;

    assign touched = !rst_n || (in_valid && in_select[q]) || (response_valid && response_select[q]) || flush[q];

    rxs_clock_gate u_ring_gate (
      .clk       (clk),
      .enable    (touched),
      .scan_en   (scan_en),
      .gated_clk (ring_clk)
    );

    always_comb begin
      for (int p = 0; p < POOLS; p++) begin
        added[p]      = response_accept && response_select[q] && response_pool_select[p];
        head_next[p]  = (in_valid && in_select[q]) ? packet_head_next[p] : head_bank[q][p];
        count_base[p] = (in_valid && in_select[q]) ? packet_count_next[p] : count_bank[q][p];
        count_next[p] = added[p] ? count_base[p] + 4'd4 : count_base[p];
      end
    end

    always_ff @(posedge ring_clk) begin
      if (!rst_n || flush[q]) begin
        head_register  <= '0;
        count_register <= '0;
      end else begin
        head_register  <= head_next;
        count_register <= count_next;
      end
    end

    assign head_bank[q]  = head_register;
    assign count_bank[q] = count_register;

    // ---------------------------------------------------------------- flags
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable_flags[q] <= 1'b1;
        policy_flags[q] <= 1'b0;
        outstanding[q]  <= '0;
        short_bank[q]   <= '0;
      end else begin
        if (write_valid && write_select[q]) begin
          enable_flags[q] <= write_enable;
          policy_flags[q] <= write_policy;
        end
        for (int p = 0; p < POOLS; p++) begin
          if (request_choice[POOLS*q+p]) begin
            outstanding[q][p] <= 1'b1;
          end else if (response_valid && response_select[q] && response_pool_select[p]) begin
            outstanding[q][p] <= 1'b0;
          end
          if (in_valid && in_select[q] && short_found[p]) begin
            short_bank[q][p] <= 1'b1;
          end else if (flush[q] || request_choice[POOLS*q+p]) begin
            short_bank[q][p] <= 1'b0;
          end
        end
      end
    end

    // ---------------------------------------------------------------- refill candidates and level
    logic [POOLS-1:0] candidate_of_queue;
    logic             low_of_queue;

    always_comb begin
      low_of_queue = 1'b0;
      for (int p = 0; p < POOLS; p++) begin
        candidate_of_queue[p] = enable_flags[q] && !outstanding[q][p] && (count_bank[q][p] <= 4'd4)
                                && ((count_bank[q][p] <= 4'(watermark_less_one[p])) || short_bank[q][p]);
        low_of_queue = low_of_queue || (count_bank[q][p] <= 4'(watermark_less_one[p])) || outstanding[q][p]
                       || short_bank[q][p];
      end
    end

    assign refill_candidate[POOLS*q +: POOLS] = candidate_of_queue;
    assign low_flags[q] = low_of_queue;

    assign outstanding_flags[q] = |outstanding[q];

    assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n)
                     (request_choice[POOLS*q +: POOLS] & outstanding[q]) == '0);
  end

  // ---------------------------------------------------------------- checks
  assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n)
                   response_accept |-> (response_tail[1:0] == 2'd0) && (response_count <= 4'd4));

  assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n)
                   $onehot0(request_choice));

endmodule
