{
  "top": "charoite_cic",
  "files": [
    "rtl/cic_clock_gate.v",
    "rtl/cic_sram_256x128.v",
    "rtl/cic_sram_64x256.v",
    "rtl/cic_twiddle_rom.v",
    "rtl/cic_crs_gen.v",
    "rtl/cic_mac_lane.v",
    "rtl/cic_estimator.v",
    "rtl/cic_resample_lane.v",
    "rtl/cic_resampler.v",
    "rtl/cic_regs.v",
    "rtl/cic_sequencer.v",
    "rtl/cic_stream_in.v",
    "rtl/cic_ring.v",
    "rtl/cic_canceller.v",
    "rtl/cic_stream_out.v",
    "rtl/charoite_cic.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "charoite_cic_tb",
    "files": [
      "tb/charoite_cic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=midsymbol_reset",
      "+test=registers",
      "+test=reconfig",
      "+test=collide",
      "+test=cell_ids",
      "+test=saturation",
      "+test=unframed"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cic_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_drain_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
