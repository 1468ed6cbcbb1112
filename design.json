{
  "top": "mud",
  "files": [
    "rtl/mud_clock_gate.sv",
    "rtl/mud_config_sync.sv",
    "rtl/mud_corr_rx.sv",
    "rtl/mud_engine.sv",
    "rtl/mud_kbest.sv",
    "rtl/mud_kbest_control.sv",
    "rtl/mud_kbest_expand.sv",
    "rtl/mud_kbest_list.sv",
    "rtl/mud_kbest_reader.sv",
    "rtl/mud_kbest_rows.sv",
    "rtl/mud_kbest_summary.sv",
    "rtl/mud_llr.sv",
    "rtl/mud_mac_lane.sv",
    "rtl/mud_mf_rx.sv",
    "rtl/mud_reset_sync.sv",
    "rtl/mud_ring_node.sv",
    "rtl/mud_rsqrt.sv",
    "rtl/mud_rsqrt_seed.sv",
    "rtl/mud_sequencer.sv",
    "rtl/mud_soft_out.sv",
    "rtl/mud_sram.sv",
    "rtl/mud_status_counter.sv",
    "rtl/mud_sync.sv",
    "rtl/mud.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.207,
      "target_ns": 12.207
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mud_tb",
    "files": [
      "tb/mud_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=codes +seed=2",
      "+test=backpressure +seed=3",
      "+test=corr_faults +seed=4",
      "+test=mf_faults +seed=5",
      "+test=core_reset +seed=6",
      "+test=apply +seed=7",
      "+test=resets +seed=8",
      "+test=ring +seed=9",
      "+test=saturation +seed=10",
      "+test=extremes +seed=11",
      "+test=pairing +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mud_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "sdc/mud.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}