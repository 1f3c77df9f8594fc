{
  "top": "rxs_top",
  "files": [
    "rtl/rxs_pkg.sv",
    "rtl/rxs_clock_gate.sv",
    "rtl/rxs_sync.sv",
    "rtl/rxs_reset_sync.sv",
    "rtl/rxs_pulse_catch.sv",
    "rtl/rxs_sram_64x256.sv",
    "rtl/rxs_slice_input.sv",
    "rtl/rxs_slice_queue_state.sv",
    "rtl/rxs_slice_choice.sv",
    "rtl/rxs_slice_cache.sv",
    "rtl/rxs_slice_select.sv",
    "rtl/rxs_slice_record.sv",
    "rtl/rxs_slice_refill.sv",
    "rtl/rxs_slice_retry.sv",
    "rtl/rxs_slice_registers.sv",
    "rtl/rxs_slice.sv",
    "rtl/rxs_top_arbiter.sv",
    "rtl/rxs_top_dispatch.sv",
    "rtl/rxs_top_record_queue.sv",
    "rtl/rxs_top_refill.sv",
    "rtl/rxs_top_pause.sv",
    "rtl/rxs_top_axi.sv",
    "rtl/rxs_top_bridge.sv",
    "rtl/rxs_top_sensor.sv",
    "rtl/rxs_top_fabric.sv",
    "rtl/rxs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "axi_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    },
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "sns_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "sns_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxs_tb",
    "files": [
      "tb/rxs_ref_model.sv",
      "tb/rxs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pools,tail_short",
      "+test=three_buffer",
      "+test=refill",
      "+test=park",
      "+test=backpressure",
      "+test=registers,size_change",
      "+test=core_reset,epoch_reset_order",
      "+test=axi_reset,epoch_control_reset",
      "+test=fabric_reset",
      "+test=sensor_reset",
      "+test=fabric_sensor,alarm_pulse,alarm_clear"
    ],
    "timescale": "1ns/1ps",
    "defines": [
      "RXS_PRODUCT_QUEUES=384"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rxs_ref_model.sv",
  "macros": [
    "rxs_slice",
    "supply_sensor",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxs_top/config.mk",
    "sdc": [
      "constraints/rxs_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}