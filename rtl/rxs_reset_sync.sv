// ============================================================================
// rxs_reset_sync.sv : reset synchronizer, asynchronous assert
// ============================================================================

module rxs_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Test mode bypasses both stages, so the tester drives the reset from the port
  assign rst_out_n = test_mode ? rst_in_n : second_stage;

  // The port must stay low for eight rising edges of its clock. A release
  // with an unknown sample before it is not judged, so a port that is high
  // from time zero does not count as released.
  reset_width : assert property (@(posedge clk) disable iff (test_mode)
    $rose(rst_in_n) && !$isunknown($past(rst_in_n)) |->
      {$past(rst_in_n, 2), $past(rst_in_n, 3), $past(rst_in_n, 4), $past(rst_in_n, 5),
       $past(rst_in_n, 6), $past(rst_in_n, 7), $past(rst_in_n, 8)} == '0);

endmodule
