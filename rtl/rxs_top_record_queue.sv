// ============================================================================
// rxs_top_record_queue.sv : record merge, record queue and record port
// ============================================================================

module rxs_top_record_queue
  import rxs_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // ---------------------------------------------------------------- slice records
  input  logic [SLICES-1:0]                    slice_rec_valid,
  input  logic [SLICES-1:0][RECORD_WIDTH-1:0]  slice_rec_data,

  // ---------------------------------------------------------------- record port
  output logic                                 rec_valid,
  input  logic                                 rec_ready,
  output logic [RECORD_WIDTH-1:0]              rec_data,

  output logic                                 record_pop
);

  localparam int COUNT_WIDTH = $clog2(RECORD_QUEUE_DEPTH + 1);

  logic                                       merged_valid;
  logic [RECORD_WIDTH-1:0]                    merged_data;
  logic [RECORD_QUEUE_DEPTH-1:0]              write_select;
  logic [RECORD_QUEUE_DEPTH-1:0]              read_select;
  logic [COUNT_WIDTH-1:0]                     count;
  logic [RECORD_QUEUE_DEPTH-1:0][RECORD_WIDTH-1:0] selected;
  logic [RECORD_WIDTH-1:0]                    head;
  logic                                       output_free;

  // ---------------------------------------------------------------- merge
  always_comb begin
    merged_valid = |slice_rec_valid;
    merged_data  = '0;
    for (int s = 0; s < SLICES; s++) begin
      merged_data = merged_data | slice_rec_data[s];
    end
  end

  // ---------------------------------------------------------------- entries
  for (genvar i = 0; i < RECORD_QUEUE_DEPTH; i++) begin : g_entry
    logic                    entry_clk;
    logic [RECORD_WIDTH-1:0] entry;

    rxs_clock_gate u_gate (
      .clk       (clk),
      .enable    (merged_valid && write_select[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= merged_data;
    end

    assign selected[i] = entry & {RECORD_WIDTH{read_select[i]}};
  end

  // ---------------------------------------------------------------- head select
  always_comb begin
    head = '0;
    for (int i = 0; i < RECORD_QUEUE_DEPTH; i++) begin
      head = head | selected[i];
    end
  end

  // ---------------------------------------------------------------- pointers
  assign output_free = !rec_valid || rec_ready;
  assign record_pop  = output_free && (count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= RECORD_QUEUE_DEPTH'(1);
      read_select  <= RECORD_QUEUE_DEPTH'(1);
      count        <= '0;
    end else begin
      if (merged_valid) begin
        write_select <= {write_select[RECORD_QUEUE_DEPTH-2:0], write_select[RECORD_QUEUE_DEPTH-1]};
      end
      if (record_pop) begin
        read_select <= {read_select[RECORD_QUEUE_DEPTH-2:0], read_select[RECORD_QUEUE_DEPTH-1]};
      end
      if (merged_valid && !record_pop) begin
        count <= count + 1'b1;
      end else if (!merged_valid && record_pop) begin
        count <= count - 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- record port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else if (output_free) begin
      rec_valid <= count != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (record_pop) begin
      rec_data <= head;
    end
  end

  // ---------------------------------------------------------------- checks
  one_record_a_cycle : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(slice_rec_valid));

  no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    merged_valid |-> count < COUNT_WIDTH'(RECORD_QUEUE_DEPTH));

endmodule
