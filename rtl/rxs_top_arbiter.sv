// ============================================================================
// rxs_top_arbiter.sv : round-robin choice among the slices
// ============================================================================

module rxs_top_arbiter
  import rxs_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [SLICES-1:0] request,
  input  logic              advance,
  output logic              chosen_valid,
  output logic [SLICES-1:0] chosen_mask,
  output logic [2:0]        chosen
);

  // Slices after the last winner, as a mask
  logic [SLICES-1:0] after_last;
  logic [SLICES-1:0] masked;
  logic [SLICES-1:0] candidates;

  assign masked       = request & after_last;
  assign candidates   = (|masked) ? masked : request;
  assign chosen_valid = |request;

  // Lowest candidate
  always_comb begin
    chosen_mask = '0;
    chosen      = '0;
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (candidates[s]) begin
        chosen_mask = SLICES'(1) << s;
        chosen      = 3'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '1;
    end else if (advance && chosen_valid) begin
      for (int s = 0; s < SLICES; s++) begin
        after_last[s] <= |(chosen_mask & ((SLICES'(1) << s) - 1'b1));
      end
    end
  end

endmodule
