rtl/rxs_pkg.sv
tb/sensor_stimulus_pkg.sv
rtl/rxs_clock_gate.sv
rtl/rxs_reset_sync.sv
rtl/rxs_slice.sv
rtl/rxs_slice_cache.sv
rtl/rxs_slice_choice.sv
rtl/rxs_slice_input.sv
rtl/rxs_slice_queue_state.sv
rtl/rxs_slice_record.sv
rtl/rxs_slice_refill.sv
rtl/rxs_slice_registers.sv
rtl/rxs_slice_retry.sv
rtl/rxs_slice_select.sv
rtl/rxs_sram_64x256.sv
rtl/rxs_sync.sv
rtl/rxs_top.sv
rtl/rxs_top_arbiter.sv
rtl/rxs_top_axi.sv
rtl/rxs_top_bridge.sv
rtl/rxs_top_dispatch.sv
rtl/rxs_top_fabric.sv
rtl/rxs_top_pause.sv
rtl/rxs_top_record_queue.sv
rtl/rxs_top_refill.sv
rtl/rxs_top_sensor.sv
views/fakeram7_64x256.sv
views/supply_sensor.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
tb/rxs_ref_model.sv
tb/rxs_tb.sv
