{
  "top": "cdm_chip",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_buffer.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/scan_out_mux.sv",
    "rtl/carry_save_add.sv",
    "rtl/carry_save_mult.sv",
    "rtl/complex_mult.sv",
    "rtl/smp_capture.sv",
    "rtl/bank_writer.sv",
    "rtl/history_bank.sv",
    "rtl/bank_xbar.sv",
    "rtl/mf_sched.sv",
    "rtl/mf_lane.sv",
    "rtl/cubic_interp.sv",
    "rtl/gardner_timing.sv",
    "rtl/beamformer.sv",
    "rtl/weight_adapt.sv",
    "rtl/replay_ctrl.sv",
    "rtl/symbol_ram.sv",
    "rtl/symbol_out.sv",
    "rtl/sym_divider.sv",
    "rtl/agc.sv",
    "rtl/spi_regs.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/cdm_core.sv",
    "rtl/cdm_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "smp_clk",
      "period_ns": 38.1,
      "target_ns": 38.1
    },
    {
      "port": "jtag_tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cdm_tb",
    "files": [
      "tb/jtag_master.sv",
      "tb/sample_source.sv",
      "tb/spi_master.sv",
      "tb/symbol_sink.sv",
      "tb/cdm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=resets",
      "+test=outage",
      "+test=offset",
      "+test=restart",
      "+test=spi",
      "+test=bist",
      "+test=shadow",
      "+test=held",
      "+test=replay",
      "+test=bist_faults +sram_fault=g_bank[0]:300:46:1,g_bank[4]:20:7:0,g_bank[6]:129:27:0,g_bank[3]:77:50:1,g_bank[3]:77:35:1,g_bank[7]:77:2:1,u_ram_b:200:13:0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cdm_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cdm_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
