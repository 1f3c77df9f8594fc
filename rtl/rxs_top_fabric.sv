// ============================================================================
// rxs_top_fabric.sv : two-stage fabric pass-through
// ============================================================================

module rxs_top_fabric
  import rxs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [FABRIC_WIDTH-1:0] fabric_in,
  output logic [FABRIC_WIDTH-1:0] fabric_out
);

  logic [FABRIC_WIDTH-1:0] first_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage <= '0;
      fabric_out  <= '0;
    end else begin
      first_stage <= fabric_in;
      fabric_out  <= first_stage;
    end
  end

endmodule
