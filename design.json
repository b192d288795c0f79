{
  "top": "iq_crosspoint",
  "files": [
    "rtl/synchronizer.v",
    "rtl/reset_synchronizer.v",
    "rtl/clock_gate.v",
    "rtl/buffer_sram.v",
    "rtl/link_ingress.v",
    "rtl/buffer_reader.v",
    "rtl/stream_merge.v",
    "rtl/frame_timer.v",
    "rtl/source_select.v",
    "rtl/shift_select.v",
    "rtl/frame_control.v",
    "rtl/slot_bank.v",
    "rtl/crosspoint.v",
    "rtl/link_egress.v",
    "rtl/event_counter.v",
    "rtl/link_register_stop.v",
    "rtl/control_registers.v",
    "rtl/register_port.v",
    "rtl/iq_crosspoint.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.4,
      "target_ns": 12.4
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iq_crosspoint_tb",
    "files": [
      "tb/buffer_fault.sv",
      "model/iq_crosspoint_model.sv",
      "tb/iq_crosspoint_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=remap,mappings",
      "+test=delays,errors",
      "+test=strobes,saturate_dropped",
      "+test=resets,clear_end,ring_phase_table,ring_reset_wait",
      "+test=saturate",
      "+test=rephase,relocks,hub_renumber,buffer_parity,bf_copy",
      "+test=unknown_bf,ring_back_to_back",
      "+test=port_reset_wait,counter_cycles,read_core_reset",
      "+test=swap_during_copy,map_order",
      "+test=swap_cancel,ring_core_reset",
      "+test=relock_copy,ring_port_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/iq_crosspoint_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_containers_per_frame",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
