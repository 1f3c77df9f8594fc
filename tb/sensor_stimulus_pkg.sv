// ============================================================================
// sensor_stimulus_pkg.sv : supply sensor stimulus shared with its model
// ============================================================================

package sensor_stimulus_pkg;

  logic [9:0] sensor_code  = 10'h200;
  logic       sensor_alarm = 1'b0;

endpackage
