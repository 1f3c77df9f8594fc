# ============================================================================
# read_sensor_views.tcl : loads the sensor LEF and Liberty in OpenROAD
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set views    [file normalize $::env(SENSOR_VIEWS)]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/supply_sensor.lef

set master [[ord::get_db] findMaster supply_sensor]
if {$master eq "NULL"} {
  puts "ERROR: no master supply_sensor"
  exit 1
}
puts "supply_sensor: [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um, [$master getType]"

foreach corner {ss tt ff} {
  read_liberty $views/supply_sensor_$corner.lib
  if {[get_lib_cells -quiet supply_sensor_$corner/supply_sensor] eq ""} {
    puts "ERROR: supply_sensor_$corner.lib has no cell supply_sensor"
    exit 1
  }
  report_lib supply_sensor_$corner/supply_sensor
}
exit 0
