{
  "top": "etdfe_top",
  "files": [
    "rtl/axi_regs.sv",
    "rtl/bilinear_interp.sv",
    "rtl/booth_recode.sv",
    "rtl/booth_rows.sv",
    "rtl/capture_unit.sv",
    "rtl/carry_save_tree.sv",
    "rtl/clock_divider.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/complex_gain.sv",
    "rtl/cordic_vector.sv",
    "rtl/delay_line.sv",
    "rtl/envelope_shaper.sv",
    "rtl/etdfe_chain.sv",
    "rtl/etdfe_top.sv",
    "rtl/farrow_channel.sv",
    "rtl/farrow_delay.sv",
    "rtl/fp_add.sv",
    "rtl/fp_from_int.sv",
    "rtl/fp_mul.sv",
    "rtl/fp_recip.sv",
    "rtl/fp_to_fixed.sv",
    "rtl/ls_accumulator.sv",
    "rtl/ls_control.sv",
    "rtl/ls_engine.sv",
    "rtl/ls_memory_access.sv",
    "rtl/ls_operand_store.sv",
    "rtl/ls_points.sv",
    "rtl/ls_schedule.sv",
    "rtl/ls_solver.sv",
    "rtl/ls_sum_ring.sv",
    "rtl/output_align.sv",
    "rtl/reset_ctrl.sv",
    "rtl/shaper_pass.sv",
    "rtl/sram_256x34.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x64_1r1w.sv",
    "rtl/supply_map.sv",
    "rtl/swap_control.sv",
    "rtl/sync_reset.sv",
    "rtl/table_access.sv",
    "rtl/table_read.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "etdfe_tb",
    "files": [
      "tb/etdfe_tb_pkg.sv",
      "tb/etdfe_tb_axi.sv",
      "tb/etdfe_tb_chain.sv",
      "tb/etdfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=refit",
      "+test=fits",
      "+test=datapath",
      "+test=memory",
      "+test=resets", "+test=solver"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/etdfe_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "etdfe_chain"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/constraints/etdfe_top.sdc"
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