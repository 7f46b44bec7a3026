{
  "top": "fhtx",
  "files": [
    "build/eco/src/rtl/fhtx_pkg.sv",
    "build/eco/src/rtl/fhtx.sv",
    "build/eco/src/rtl/fhtx_booth_rows.sv",
    "build/eco/src/rtl/fhtx_cfg_handoff.sv",
    "build/eco/src/rtl/fhtx_clip_lane.sv",
    "build/eco/src/rtl/fhtx_clock_gate.sv",
    "build/eco/src/rtl/fhtx_compressor.sv",
    "build/eco/src/rtl/fhtx_constellation_map.sv",
    "build/eco/src/rtl/fhtx_corr_store.sv",
    "build/eco/src/rtl/fhtx_corr_update.sv",
    "build/eco/src/rtl/fhtx_csa_tree.sv",
    "build/eco/src/rtl/fhtx_domain_link.sv",
    "build/eco/src/rtl/fhtx_evm_checker.sv",
    "build/eco/src/rtl/fhtx_grid_store.sv",
    "build/eco/src/rtl/fhtx_loader.sv",
    "build/eco/src/rtl/fhtx_out_fifo.sv",
    "build/eco/src/rtl/fhtx_precoder.sv",
    "build/eco/src/rtl/fhtx_regs.sv",
    "build/eco/src/rtl/fhtx_reset_sync.sv",
    "build/eco/src/rtl/fhtx_residue_filter.sv",
    "build/eco/src/rtl/fhtx_sequencer.sv",
    "build/eco/src/rtl/fhtx_snapshot.sv",
    "build/eco/src/rtl/fhtx_sram_2048x39.sv",
    "build/eco/src/rtl/fhtx_sram_256x256.sv",
    "build/eco/src/rtl/fhtx_sync.sv",
    "build/eco/src/rtl/fhtx_weight_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.904,
      "target_ns": 0.904
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fhtx_tb",
    "files": [
      "build/eco/src/tb/fhtx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=basic,eco/peaks_mix +stall=random +seed=3",
      "+case=errors,eco/peaks_pl1,eco/peaks_race",
      "+case=passlimit,eco/ahb_edges,handoff_start",
      "+case=reset_main,eco/peaks_reset_main +seed=1",
      "+case=reset_fabric,eco/peaks_reset_fabric,eco/peaks_frozen",
      "+case=short +stall=prb",
      "+case=reset_pulses +seed=2 +edge_monitor",
      "+case=frozen_pass1 +stall=random +seed=5",
      "+case=reset_async +reset_place=sweep +edge_monitor",
      "+case=reset_short +reset_place=hclk",
      "+case=strobe_drain +stall=stall12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/fhtx_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/fhtx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
