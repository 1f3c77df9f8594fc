// ============================================================================
// x_check_sensor_pkg.sv : steady code and alarm for the sensor model
// ============================================================================

`timescale 1ns/1ps

package sensor_stimulus_pkg;

  logic [9:0] sensor_code  = 10'h1A5;
  logic       sensor_alarm = 1'b0;

endpackage
