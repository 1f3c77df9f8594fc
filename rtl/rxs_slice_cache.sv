// ============================================================================
// rxs_slice_cache.sv : address SRAMs, write buffer and bypass
// ============================================================================

module rxs_slice_cache
  import rxs_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  // slice reset pin, read by the checks only
  input  logic                             port_rst_n,
  input  logic                             scan_en,

  // ---------------------------------------------------------------- packet reads
  input  logic [5:0]                       read_enable,
  input  logic [LOCAL_QID_WIDTH-1:0]       read_queue,
  output logic [5:0][RECORD_WIDTH-1:0]     read_words,

  // ---------------------------------------------------------------- refill writes
  input  logic                             push,
  input  logic [2:0]                       push_sram,
  input  logic [LOCAL_QID_WIDTH-1:0]       push_queue,
  input  logic [RECORD_WIDTH-1:0]          push_data,
  output logic                             refill_rsp_full
);

  localparam int SRAMS   = 2 * POOLS;
  localparam int DEPTH   = WRITE_BUFFER_DEPTH;
  localparam int LEVEL_W = $clog2(DEPTH + 1);
  localparam int LANES   = RECORD_WIDTH / ADDR_WIDTH;

  logic [DEPTH-1:0]                 entry_valid;
  logic [DEPTH-1:0]                 entry_live;
  logic [2:0]                       entry_sram  [DEPTH];
  logic [LOCAL_QID_WIDTH-1:0]       entry_queue [DEPTH];
  logic [RECORD_WIDTH-1:0]          entry_data  [DEPTH];

  logic [DEPTH-1:0]                 head;
  logic [DEPTH-1:0]                 tail;
  logic                             head_valid;
  logic [2:0]                       head_sram;
  logic [LOCAL_QID_WIDTH-1:0]       head_queue;
  logic [RECORD_WIDTH-1:0]          head_data;
  logic [LEVEL_W-1:0]               level;
  logic                             pop;

  logic [SRAMS-1:0]                 write_here;
  logic [SRAMS-1:0]                 chip_enable;
  logic [LOCAL_QID_WIDTH-1:0]       sram_address [SRAMS];
  logic [RECORD_WIDTH-1:0]          sram_data    [SRAMS];
  logic [SRAMS-1:0][DEPTH-1:0]      bypass_match;
  logic [LANES-1:0][SRAMS-1:0][DEPTH:0] source_select;

  // ---------------------------------------------------------------- oldest entry
  always_comb begin
    head_valid = |(entry_valid & head);
    head_sram  = '0;
    head_queue = '0;
    head_data  = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_sram  = head_sram | (head[e] ? entry_sram[e] : '0);
      head_queue = head_queue | (head[e] ? entry_queue[e] : '0);
      head_data  = head_data | (head[e] ? entry_data[e] : '0);
    end
  end

  // ---------------------------------------------------------------- SRAM ports
  // A packet read always wins the port. The oldest buffered refill is written
  // in any cycle in which its SRAM is not read.
  always_comb begin
    for (int k = 0; k < SRAMS; k++) begin
      write_here[k]   = head_valid && (head_sram == 3'(k)) && !read_enable[k];
      chip_enable[k]  = read_enable[k] || write_here[k];
      sram_address[k] = read_enable[k] ? read_queue : head_queue;
    end
  end

  assign pop = |write_here;

  for (genvar k = 0; k < SRAMS; k++) begin : g_sram
    rxs_sram_64x256 u_sram (
      .clk          (clk),
      .chip_enable  (chip_enable[k]),
      .write_enable (write_here[k]),
      .address      (sram_address[k]),
      .write_data   (head_data),
      .read_data    (sram_data[k])
    );
  end

  // ---------------------------------------------------------------- write buffer entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                       entry_clk;
    logic [2:0]                 sram_register;
    logic [LOCAL_QID_WIDTH-1:0] queue_register;
    logic [RECORD_WIDTH-1:0]    data_register;

    rxs_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && tail[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      sram_register  <= push_sram;
      queue_register <= push_queue;
      data_register  <= push_data;
    end

    assign entry_sram[e]  = sram_register;
    assign entry_queue[e] = queue_register;
    assign entry_data[e]  = data_register;

    // A newer refill of the same word hides the older entry from reads, which
    // still drains first, so the SRAM ends with the newer data.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
        entry_live[e]  <= 1'b0;
      end else if (push && tail[e]) begin
        entry_valid[e] <= 1'b1;
        entry_live[e]  <= 1'b1;
      end else begin
        if (pop && head[e]) begin
          entry_valid[e] <= 1'b0;
        end
        if (push && (entry_sram[e] == push_sram) && (entry_queue[e] == push_queue)) begin
          entry_live[e] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------- pointers and level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head            <= DEPTH'(1);
      tail            <= DEPTH'(1);
      level           <= '0;
      refill_rsp_full <= 1'b0;
    end else begin
      if (pop) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
      if (push) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end
      level           <= level + LEVEL_W'(push) - LEVEL_W'(pop);
      refill_rsp_full <= (level + LEVEL_W'(push)) >= LEVEL_W'(DEPTH - REFILL_SKID);
    end
  end

  // ---------------------------------------------------------------- bypass
  always_comb begin
    for (int k = 0; k < SRAMS; k++) begin
      for (int e = 0; e < DEPTH; e++) begin
        bypass_match[k][e] = entry_valid[e] && entry_live[e] && (entry_sram[e] == 3'(k))
                             && (entry_queue[e] == read_queue);
      end
    end
  end

  // The word source is one-hot over the entries and the SRAM itself. It is
  // registered once for each 64-bit lane to keep the fan-out of a select at
  // one lane, because this path starts at the SRAM outputs.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < SRAMS; k++) begin
        source_select[lane][k] <= {!(|bypass_match[k]), bypass_match[k]};
      end
    end
  end

  always_comb begin
    for (int k = 0; k < SRAMS; k++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        read_words[k][lane*ADDR_WIDTH +: ADDR_WIDTH] = source_select[lane][k][DEPTH] ? sram_data[k][lane*ADDR_WIDTH +: ADDR_WIDTH] : '0;
        for (int e = 0; e < DEPTH; e++) begin
          read_words[k][lane*ADDR_WIDTH +: ADDR_WIDTH] = read_words[k][lane*ADDR_WIDTH +: ADDR_WIDTH]
                                                         | (source_select[lane][k][e] ? entry_data[e][lane*ADDR_WIDTH +: ADDR_WIDTH] : '0);
        end
      end
    end
  end

  // ---------------------------------------------------------------- checks
  assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n)
                   push |-> level < LEVEL_W'(DEPTH));

  for (genvar k = 0; k < SRAMS; k++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n)
                     $onehot0(bypass_match[k]));
  end

endmodule
