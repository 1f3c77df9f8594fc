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
  output logic [2:0]        chosen
);

  logic [2:0] last;

  // First requester after the last winner
  always_comb begin
    chosen_valid = 1'b0;
    chosen       = last;
    for (int offset = SLICES; offset >= 1; offset--) begin
      if (request[3'(last + 3'(offset))]) begin
        chosen_valid = 1'b1;
        chosen       = 3'(last + 3'(offset));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 3'(SLICES - 1);
    end else if (advance && chosen_valid) begin
      last <= chosen;
    end
  end

endmodule
