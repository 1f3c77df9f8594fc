/* ==========================================================================
   supply_sensor_ss.lib : SS timing view of the supply sensor
   ========================================================================== */

library (supply_sensor_ss) {

  /* ------------------------------------------------------------------------
     Units and conditions
     ------------------------------------------------------------------------ */

  delay_model               : table_lookup;
  time_unit                 : "1ps";
  voltage_unit              : "1V";
  current_unit              : "1mA";
  leakage_power_unit        : "1pW";
  pulling_resistance_unit   : "1kohm";
  capacitive_load_unit (1, ff);

  nom_process               : 1;
  nom_temperature           : 100;
  nom_voltage               : 0.63;

  operating_conditions (PVT_0P63V_100C) {
    process                 : 1;
    temperature             : 100;
    voltage                 : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;

  /* The sensor runs from its own 0.7 V rail at every corner, so VDDA does not
     follow the core supply of the operating conditions above. */
  voltage_map (VDDA, 0.7);
  voltage_map (VSSA, 0);

  input_threshold_pct_rise       : 50;
  input_threshold_pct_fall       : 50;
  output_threshold_pct_rise      : 50;
  output_threshold_pct_fall      : 50;
  slew_lower_threshold_pct_rise  : 10;
  slew_lower_threshold_pct_fall  : 10;
  slew_upper_threshold_pct_rise  : 90;
  slew_upper_threshold_pct_fall  : 90;
  slew_derate_from_library       : 1;

  default_max_transition    : 320;
  default_fanout_load       : 1;
  default_output_pin_cap    : 0;
  default_cell_leakage_power : 0;

  /* ------------------------------------------------------------------------
     Templates
     ------------------------------------------------------------------------ */

  lu_table_template (sensor_load_7) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
  }

  type (sensor_code_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from  : 9;
    bit_to    : 0;
    downto    : true;
  }

  /* ------------------------------------------------------------------------
     supply_sensor
     ------------------------------------------------------------------------ */

  cell (supply_sensor) {
    area          : 400;
    is_macro_cell : true;
    dont_touch    : true;

    pg_pin (VDDA) {
      pg_type      : primary_power;
      voltage_name : "VDDA";
    }
    pg_pin (VSSA) {
      pg_type      : primary_ground;
      voltage_name : "VSSA";
    }

    pin (clk) {
      direction          : input;
      clock              : true;
      capacitance        : 0.58;
      max_transition     : 320;
      related_power_pin  : VDDA;
      related_ground_pin : VSSA;
    }

    /* The code is launched a fixed 1.5 ns after the rising clock at every
       corner. Only the output slew follows the corner and the load. */
    bus (code) {
      bus_type           : sensor_code_bus;
      direction          : output;
      max_capacitance    : 46.08;
      related_power_pin  : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin  : "clk";
        timing_type  : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_load_7) {
          values ("1500, 1500, 1500, 1500, 1500, 1500, 1500");
        }
        cell_fall (sensor_load_7) {
          values ("1500, 1500, 1500, 1500, 1500, 1500, 1500");
        }
        rise_transition (sensor_load_7) {
          values ("13.5, 16.0, 21.1, 31.2, 51.3, 91.6, 172.3");
        }
        fall_transition (sensor_load_7) {
          values ("13.5, 16.0, 21.1, 31.2, 51.3, 91.6, 172.3");
        }
      }
    }

    /* The alarm is asynchronous and has no arc. The top bounds it from this
       pin with its own maximum delay. */
    pin (alarm) {
      direction          : output;
      max_capacitance    : 46.08;
      related_power_pin  : VDDA;
      related_ground_pin : VSSA;
    }
  }
}
