// ============================================================================
// supply_sensor.sv : behavioural model of the supply sensor macro
// ============================================================================

module supply_sensor (
  input  logic       clk,
  output logic [9:0] code,
  output logic       alarm
);

  // Code and alarm come from the testbench's stimulus package
  always_ff @(posedge clk)
    code <= sensor_stimulus_pkg::sensor_code;

  assign alarm = sensor_stimulus_pkg::sensor_alarm;

endmodule
