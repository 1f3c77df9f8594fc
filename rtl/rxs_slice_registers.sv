// ============================================================================
// rxs_slice_registers.sv : queue settings, event counters and register bus
// ============================================================================

module rxs_slice_registers
  import rxs_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [2:0]                   slice_number,

  // ---------------------------------------------------------------- register bus
  input  logic                         reg_valid,
  input  logic                         reg_write,
  input  logic [2:0]                   reg_slice,
  input  logic [REG_INDEX_WIDTH-1:0]   reg_index,
  input  logic [1:0]                   reg_wdata,
  output logic                         reg_ack,
  output logic [31:0]                  reg_rdata,

  // ---------------------------------------------------------------- queue writes
  output logic                         write_valid,
  output logic [QUEUES_PER_SLICE-1:0]  write_select,
  output logic [LOCAL_QID_WIDTH-1:0]   write_queue,
  output logic                         write_enable,
  output logic                         write_policy,

  // ---------------------------------------------------------------- queue status
  input  logic [QUEUES_PER_SLICE-1:0]  enable_flags,
  input  logic [QUEUES_PER_SLICE-1:0]  policy_flags,
  input  logic [QUEUES_PER_SLICE-1:0]  parked_flags,
  input  logic [QUEUES_PER_SLICE-1:0]  outstanding_flags,
  input  logic [QUEUES_PER_SLICE-1:0]  pause_queue,

  // ---------------------------------------------------------------- events
  input  logic [COUNTERS-1:0]          events
);

  logic                         access_valid;
  logic                         access_write;
  logic                         access_mine;
  logic [REG_INDEX_WIDTH-1:0]   access_index;
  logic [1:0]                   access_data;
  logic                         queue_index;
  logic                         counter_index;
  logic [QUEUES_PER_SLICE-1:0]  index_select;
  logic                         answer_valid;
  logic [31:0]                  answer_data;
  logic [31:0]                  read_value;
  logic                         read_enable;
  logic                         read_policy;
  logic                         read_idle;
  logic                         read_paused;
  logic [COUNTERS-1:0]          event_seen;
  logic [31:0]                  counter [COUNTERS];

  // ---------------------------------------------------------------- bus register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= reg_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_write <= reg_write;
    access_mine  <= reg_slice == slice_number;
    access_index <= reg_index;
    access_data  <= reg_wdata;
  end

  // ---------------------------------------------------------------- decode
  assign queue_index   = access_index < REG_INDEX_WIDTH'(QUEUES_PER_SLICE);
  assign counter_index = access_index[REG_INDEX_WIDTH-1:3] == (REG_INDEX_WIDTH-3)'(REG_COUNTER_BASE / COUNTERS);

  always_comb begin
    for (int q = 0; q < QUEUES_PER_SLICE; q++) begin
      index_select[q] = access_index == REG_INDEX_WIDTH'(q);
    end
  end

  assign write_valid  = access_valid && access_mine && access_write && queue_index;
  assign write_select = index_select;
  assign write_queue  = access_index[LOCAL_QID_WIDTH-1:0];
  assign write_enable = access_data[0];
  assign write_policy = access_data[1];

  // ---------------------------------------------------------------- read data
  always_comb begin
    read_enable = 1'b0;
    read_policy = 1'b0;
    read_idle   = 1'b0;
    read_paused = 1'b0;
    for (int q = 0; q < QUEUES_PER_SLICE; q++) begin
      if (index_select[q]) begin
        read_enable = enable_flags[q];
        read_policy = policy_flags[q];
        read_idle   = !enable_flags[q] && !parked_flags[q] && !outstanding_flags[q];
        read_paused = pause_queue[q];
      end
    end
  end

  always_comb begin
    read_value = '0;
    if (queue_index) begin
      read_value[0] = read_enable;
      read_value[1] = read_policy;
      read_value[8] = read_idle;
      read_value[9] = read_paused;
    end else if (counter_index) begin
      read_value = counter[access_index[2:0]];
    end
  end

  // ---------------------------------------------------------------- answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
      answer_data  <= '0;
      reg_ack      <= 1'b0;
      reg_rdata    <= '0;
    end else begin
      answer_valid <= access_valid && access_mine;
      answer_data  <= (access_valid && access_mine && !access_write) ? read_value : '0;
      reg_ack      <= answer_valid;
      reg_rdata    <= answer_valid ? answer_data : '0;
    end
  end

  // ---------------------------------------------------------------- event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_seen <= '0;
    end else begin
      event_seen <= events;
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic [15:0] count_low;
    logic [15:0] count_high;
    logic        low_full;

    rxs_clock_gate u_counter_gate (
      .clk       (clk),
      .enable    (event_seen[i] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    // The count is split into two halves, and the carry into the upper half
    // comes from a flag that is set one event early, so that no carry chain
    // is longer than 16 bits. The gated clock ticks only on events.
    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count_low  <= '0;
        count_high <= '0;
        low_full   <= 1'b0;
      end else begin
        count_low  <= count_low + 16'd1;
        low_full   <= count_low == 16'hFFFE;
        if (low_full) begin
          count_high <= count_high + 16'd1;
        end
      end
    end

    assign counter[i] = {count_high, count_low};
  end

endmodule
