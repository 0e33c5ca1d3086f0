{
  "top": "glb_tile",
  "files": [
    "rtl/glb_pkg.sv",
    "rtl/glb_banks_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/glb_scoreboard.sv",
    "rtl/glb_buffet.sv",
    "rtl/glb_fill.sv",
    "rtl/glb_drain.sv",
    "rtl/l0_buffet.sv",
    "rtl/pe_column.sv",
    "rtl/glb_sequencer.sv",
    "rtl/glb_ahb.sv",
    "rtl/glb_cdc.sv",
    "rtl/glb_tile.sv"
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
      "tb/glb_ref_pkg.sv",
      "tb/glb_scenario_pkg.sv",
      "tb/glb_tile_tb.sv"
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
      "+test=scoreboard +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/glb_ref_pkg.sv",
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
