{
  "top": "arundo",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_sp.sv",
    "rtl/cdc_fifo.sv",
    "rtl/pix_in.sv",
    "rtl/row_window.sv",
    "rtl/line_buffer.sv",
    "rtl/grad_unit.sv",
    "rtl/grad_rows.sv",
    "rtl/edge_offset.sv",
    "rtl/edge_queue.sv",
    "rtl/edge_unit.sv",
    "rtl/edge_bank.sv",
    "rtl/star_divider.sv",
    "rtl/star_unit.sv",
    "rtl/fit_multiplier.sv",
    "rtl/fit_chain.sv",
    "rtl/fit_normalizer.sv",
    "rtl/fit_rsqrt_seed.sv",
    "rtl/fit_rsqrt_square.sv",
    "rtl/fit_reciprocal_seed.sv",
    "rtl/fit_program.sv",
    "rtl/fit_scalar.sv",
    "rtl/fit_sweep.sv",
    "rtl/fit_pass.sv",
    "rtl/fit_engine.sv",
    "rtl/cfg_regs.sv",
    "rtl/res_packer.sv",
    "rtl/link_if.sv",
    "rtl/arundo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_link",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "arundo_tb",
    "files": [
      "tb/arundo_scene.sv",
      "tb/port_checks.sv",
      "tb/arundo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=framing +seed=8",
      "+test=reset_core +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=reset_link +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_both +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/arundo_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/arundo_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fit_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
