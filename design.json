{
  "top": "prs_engine",
  "files": [
    "rtl/prs_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/config_registers.sv",
    "rtl/fifo_ram_64x64.sv",
    "rtl/gold_jump.sv",
    "rtl/gold_sequence.sv",
    "rtl/ifft_lane.sv",
    "rtl/ingress_descrambler.sv",
    "rtl/ingress_parser.sv",
    "rtl/ingress_rmw.sv",
    "rtl/phase_cordic.sv",
    "rtl/phase_multiplier.sv",
    "rtl/phase_tracker.sv",
    "rtl/profile_divider.sv",
    "rtl/profile_multiply.sv",
    "rtl/profile_search.sv",
    "rtl/prs_clocks.sv",
    "rtl/prs_config.sv",
    "rtl/prs_fifo.sv",
    "rtl/prs_ifft.sv",
    "rtl/prs_ingress.sv",
    "rtl/prs_phase.sv",
    "rtl/prs_profile.sv",
    "rtl/prs_store.sv",
    "rtl/report_formatter.sv",
    "rtl/report_queue.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/synchronizer.sv",
    "rtl/twiddle_rom.sv",
    "rtl/twiddle_table.sv",
    "rtl/prs_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.74,
      "target_ns": 0.74
    },
    {
      "port": "fe_clk",
      "period_ns": 4.069,
      "target_ns": 4.069
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fe_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prs_engine_tb",
    "files": [
      "tb/macros/fakeram_256x128.sv",
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "tb/prs_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=fe_reset",
      "+test=errors",
      "+test=readback",
      "+test=fullscale",
      "+test=r4_hazard",
      "+test=phase_steps",
      "+test=profile_restart",
      "+test=streams",
      "+test=short_reset",
      "+test=start_prb_seed"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/prs_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_transform_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
