// ============================================================================
// rxs_top_pause.sv : pause register of all QUEUES queues
// ============================================================================

module rxs_top_pause
  import rxs_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic [SLICES-1:0][QUEUES_PER_SLICE-1:0]  slice_pause,
  output logic [QUEUES-1:0]                        pause_queue
);

  // Queue q is local queue q[8:3] of slice q[2:0]
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pause_queue <= '0;
    end else begin
      for (int local_queue = 0; local_queue < QUEUES_PER_SLICE; local_queue++) begin
        for (int s = 0; s < SLICES; s++) begin
          pause_queue[local_queue * SLICES + s] <= slice_pause[s][local_queue];
        end
      end
    end
  end

endmodule
