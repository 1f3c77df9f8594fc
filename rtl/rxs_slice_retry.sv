// ============================================================================
// rxs_slice_retry.sv : retry buffer, replay requests and pause
// ============================================================================

module rxs_slice_retry
  import rxs_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  // slice reset pin, read by the checks only
  input  logic                         port_rst_n,
  input  logic                         scan_en,

  // ---------------------------------------------------------------- packet in stage 1
  input  logic [LOCAL_QID_WIDTH-1:0]   in_queue,
  input  logic [QUEUES_PER_SLICE-1:0]  in_select,
  input  logic [LEN_WIDTH-1:0]         in_len,
  input  logic [TAG_WIDTH-1:0]         in_tag,
  input  logic                         in_replay,
  input  logic [2:0]                   in_entry,
  input  logic                         park_new,
  input  logic                         release_entry,
  output logic                         queue_parked,
  output logic                         entry_free,

  // ---------------------------------------------------------------- wake events
  input  logic                         response_accept,
  input  logic [LOCAL_QID_WIDTH-1:0]   response_queue,
  input  logic                         flush_valid,
  input  logic [LOCAL_QID_WIDTH-1:0]   flush_queue,

  // ---------------------------------------------------------------- pause
  input  logic [QUEUES_PER_SLICE-1:0]  policy_flags,
  input  logic [QUEUES_PER_SLICE-1:0]  low_flags,
  output logic [QUEUES_PER_SLICE-1:0]  parked_flags,
  output logic [QUEUES_PER_SLICE-1:0]  pause_queue,

  // ---------------------------------------------------------------- replay
  output logic                         replay_request,
  output logic                         replay_pending,
  output logic [2:0]                   replay_entry,
  output logic [LOCAL_QID_WIDTH-1:0]   replay_queue,
  output logic [LEN_WIDTH-1:0]         replay_len,
  output logic [TAG_WIDTH-1:0]         replay_tag
);

  localparam int ENTRIES = RETRY_ENTRIES;
  localparam int USED_W  = $clog2(ENTRIES + 1);

  logic [ENTRIES-1:0]               entry_valid;
  logic [ENTRIES-1:0]               entry_ready;
  logic [LOCAL_QID_WIDTH-1:0]       entry_queue [ENTRIES];
  logic [LEN_WIDTH-1:0]             entry_len   [ENTRIES];
  logic [TAG_WIDTH-1:0]             entry_tag   [ENTRIES];

  // older[i][j] is set while entry i arrived before entry j
  logic [ENTRIES-1:0][ENTRIES-1:0]  older;

  logic [ENTRIES-1:0]               free_pick;
  logic [ENTRIES-1:0]               wake;
  logic [ENTRIES-1:0]               allocate;
  logic [ENTRIES-1:0]               head_of_queue;
  logic [ENTRIES-1:0]               eligible;
  logic [ENTRIES-1:0]               chosen;
  logic [2:0]                       chosen_index;
  logic                             new_wake;
  logic [USED_W-1:0]                used;
  logic                             used_at_limit;
  logic                             used_below_limit;
  logic                             slice_pause;

  // ---------------------------------------------------------------- free entry
  always_comb begin
    free_pick = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        free_pick    = '0;
        free_pick[e] = 1'b1;
      end
    end
  end

  assign entry_free = !(&entry_valid);
  assign allocate   = park_new ? free_pick : '0;

  // ---------------------------------------------------------------- parked queues
  always_comb begin
    parked_flags = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int q = 0; q < QUEUES_PER_SLICE; q++) begin
        parked_flags[q] = parked_flags[q] | (entry_valid[e] && (entry_queue[e] == LOCAL_QID_WIDTH'(q)));
      end
    end
  end

  always_comb begin
    queue_parked = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      queue_parked = queue_parked | (entry_valid[e] && (entry_queue[e] == in_queue));
    end
  end

  // ---------------------------------------------------------------- wake
  // A response for the queue, or a flush, makes its entries ready. A packet
  // that parks in the same cycle is made ready at once, because it read the
  // count before the response was added. A replay that leaves wakes the rest
  // of its queue too, because a packet parked only for being behind it would
  // otherwise wait for a refill that its queue may never ask for.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      wake[e] = (response_accept && (entry_queue[e] == response_queue))
                || (flush_valid && (entry_queue[e] == flush_queue))
                || (in_replay && release_entry && (entry_queue[e] == in_queue));
    end
  end

  assign new_wake = (response_accept && (in_queue == response_queue))
                    || (flush_valid && (in_queue == flush_queue));

  // ---------------------------------------------------------------- entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                       entry_clk;
    logic [LOCAL_QID_WIDTH-1:0] queue_register;
    logic [LEN_WIDTH-1:0]       len_register;
    logic [TAG_WIDTH-1:0]       tag_register;

    rxs_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (allocate[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue_register <= in_queue;
      len_register   <= in_len;
      tag_register   <= in_tag;
    end

    assign entry_queue[e] = queue_register;
    assign entry_len[e]   = len_register;
    assign entry_tag[e]   = tag_register;

    // A replayed entry that parks again keeps its place and waits for a
    // response that arrives after the replay read the queue state.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
        entry_ready[e] <= 1'b0;
        older[e]       <= '0;
      end else if (allocate[e]) begin
        entry_valid[e] <= 1'b1;
        entry_ready[e] <= new_wake;
        older[e]       <= '0;
      end else begin
        if (in_replay && (in_entry == 3'(e))) begin
          entry_valid[e] <= !release_entry;
          entry_ready[e] <= wake[e];
        end else if (wake[e]) begin
          entry_ready[e] <= 1'b1;
        end
        if (park_new) begin
          older[e] <= older[e] | free_pick & {ENTRIES{entry_valid[e]}};
        end
      end
    end
  end

  // ---------------------------------------------------------------- replay choice
  // Only the oldest entry of a queue may replay, and the oldest such entry
  // goes first.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      head_of_queue[i] = 1'b1;
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i && entry_valid[j] && older[j][i] && (entry_queue[j] == entry_queue[i])) begin
          head_of_queue[i] = 1'b0;
        end
      end
      eligible[i] = entry_valid[i] && entry_ready[i] && head_of_queue[i];
    end
    for (int i = 0; i < ENTRIES; i++) begin
      chosen[i] = eligible[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i && eligible[j] && older[j][i]) begin
          chosen[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    chosen_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      chosen_index = chosen_index | (chosen[e] ? 3'(e) : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_request <= 1'b0;
      replay_pending <= 1'b0;
      replay_entry   <= '0;
    end else begin
      replay_request <= !replay_pending && (|eligible);
      if (!replay_pending && (|eligible)) begin
        replay_pending <= 1'b1;
        replay_entry   <= chosen_index;
      end else if (in_replay) begin
        replay_pending <= 1'b0;
      end
    end
  end

  assign replay_queue = entry_queue[replay_entry];
  assign replay_len   = entry_len[replay_entry];
  assign replay_tag   = entry_tag[replay_entry];

  // ---------------------------------------------------------------- pause
  // The pause bits look one packet ahead, so a queue is paused from the cycle
  // after its first packet parks.
  always_comb begin
    used = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      used = used + USED_W'(entry_valid[e]);
    end
  end

  // The count is compared before park_new arrives, which is late in the cycle
  assign used_at_limit    = used >= USED_W'(ENTRIES - PAUSE_LOOP);
  assign used_below_limit = used == USED_W'(ENTRIES - PAUSE_LOOP - 1);
  assign slice_pause      = used_at_limit || (used_below_limit && park_new);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pause_queue <= '0;
    end else begin
      pause_queue <= parked_flags | (park_new ? in_select : '0) | (slice_pause ? (policy_flags & low_flags) : '0);
    end
  end

  // ---------------------------------------------------------------- checks
  assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n)
                   $onehot0(chosen));

  assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n)
                   in_replay |-> entry_valid[in_entry]);

endmodule
