// ============================================================================
// rxs_pulse_catch.sv : asynchronous pulse catch and synchronizer
// ============================================================================

module rxs_pulse_catch (
  input  logic clk,
  input  logic rst_n,
  input  logic async_pulse,
  output logic caught
);

  logic held;

  // The asynchronous set takes a pulse of any width, even one that falls
  // between two clock edges. The flop is cleared once its synchronized copy
  // is seen, and a pulse that is still high keeps it set.
  always_ff @(posedge clk or posedge async_pulse) begin
    if (async_pulse) begin
      held <= 1'b1;
    end else if (!rst_n || caught) begin
      held <= 1'b0;
    end
  end

  // The release of the set can fall on a clock edge, so the flop is
  // synchronized like a foreign signal
  rxs_sync u_held_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (held),
    .sync_out (caught)
  );

endmodule
