{
  "top": "glb_tile",
  "files": [
    "build/meco/src/rtl/glb_pkg.sv",
    "build/meco/src/rtl/glb_banks_pkg.sv",
    "build/meco/src/rtl/clock_gate.sv",
    "build/meco/src/rtl/sync_2ff.sv",
    "build/meco/src/rtl/reset_sync.sv",
    "build/meco/src/rtl/sram_sp_256x64.sv",
    "build/meco/src/rtl/sram_1r1w_128x64.sv",
    "build/meco/src/rtl/glb_scoreboard.sv",
    "build/meco/src/rtl/glb_buffet.sv",
    "build/meco/src/rtl/glb_fill.sv",
    "build/meco/src/rtl/glb_drain.sv",
    "build/meco/src/rtl/l0_buffet.sv",
    "build/meco/src/rtl/pe_column.sv",
    "build/meco/src/rtl/glb_sequencer.sv",
    "build/meco/src/rtl/glb_ahb.sv",
    "build/meco/src/rtl/glb_cdc.sv",
    "build/meco/src/rtl/glb_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "glb_tile_tb",
    "files": [
      "build/meco/src/tb/glb_ref_pkg.sv",
      "build/meco/src/tb/glb_scenario_pkg.sv",
      "build/meco/src/tb/glb_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=limits +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=ahb +seed=5",
      "+test=core_reset +seed=6",
      "+test=fab_reset +seed=7",
      "+test=idle_reset +seed=8",
      "+test=scoreboard +seed=9",
      "+test=drain_stall +seed=10",
      "+test=stall_core_reset +seed=11",
      "+test=stall_fab_reset +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/meco/src/tb/glb_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/glb_tile_1200.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mac_util_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
