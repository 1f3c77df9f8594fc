// ============================================================================
// rxs_top_sensor.sv : sensor code capture and alarm status
// ============================================================================

module rxs_top_sensor
  import rxs_pkg::*;
(
  // ---------------------------------------------------------------- sensor side
  input  logic                  sns_clk,
  input  logic                  sns_rst_n,
  input  logic [CODE_WIDTH-1:0] sensor_code,
  input  logic                  sensor_alarm,

  // ---------------------------------------------------------------- register side
  input  logic                  axi_clk,
  input  logic                  axi_rst_n,
  input  logic                  alarm_clear,
  output logic [CODE_WIDTH-1:0] code,
  output logic                  code_valid,
  output logic                  alarm_seen,
  output logic                  alarm_live
);

  logic [CODE_WIDTH-1:0] capture;
  logic                  capture_valid;
  logic                  capture_toggle;
  logic                  toggle_synced;
  logic                  toggle_seen;
  logic                  sensor_running;
  logic                  new_capture;
  logic                  alarm_caught;

  // ---------------------------------------------------------------- capture
  // Take the code at the next rising edge, because the macro launches it
  // 1.5 ns after the clock.
  always_ff @(posedge sns_clk) begin
    if (!sns_rst_n) begin
      capture        <= '0;
      capture_valid  <= 1'b0;
      capture_toggle <= 1'b0;
    end else begin
      capture        <= sensor_code;
      capture_valid  <= 1'b1;
      capture_toggle <= !capture_toggle;
    end
  end

  // ---------------------------------------------------------------- crossings
  rxs_sync u_toggle_sync (
    .clk      (axi_clk),
    .rst_n    (axi_rst_n),
    .async_in (capture_toggle),
    .sync_out (toggle_synced)
  );

  rxs_sync u_running_sync (
    .clk      (axi_clk),
    .rst_n    (axi_rst_n),
    .async_in (sns_rst_n),
    .sync_out (sensor_running)
  );

  rxs_sync u_alarm_sync (
    .clk      (axi_clk),
    .rst_n    (axi_rst_n),
    .async_in (sensor_alarm),
    .sync_out (alarm_live)
  );

  // ALARM.seen needs every pulse, which can be shorter than axi_clk
  rxs_pulse_catch u_alarm_catch (
    .clk         (axi_clk),
    .rst_n       (axi_rst_n),
    .async_pulse (sensor_alarm),
    .caught      (alarm_caught)
  );

  // ---------------------------------------------------------------- SENSOR register
  // capture is read without a synchronizer, because it holds for a whole
  // sns_clk period after its toggle. capture_valid travels with it, because
  // the running flag can arrive a cycle after the toggle of a sensor reset.
  assign new_capture = toggle_synced != toggle_seen;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      toggle_seen <= 1'b0;
      code        <= '0;
      code_valid  <= 1'b0;
    end else begin
      toggle_seen <= toggle_synced;
      if (new_capture) begin
        code <= capture;
      end
      code_valid  <= sensor_running && (new_capture ? capture_valid : code_valid);
    end
  end

  // ---------------------------------------------------------------- ALARM register
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      alarm_seen <= 1'b0;
    end else if (alarm_caught) begin
      alarm_seen <= 1'b1;
    end else if (alarm_clear) begin
      alarm_seen <= 1'b0;
    end
  end

endmodule
