{
  "top": "prfe",
  "files": [
    "rtl/prfe_pkg.sv",
    "rtl/prfe.sv",
    "rtl/prfe_cdc_sync.sv",
    "rtl/prfe_clkctl.sv",
    "rtl/prfe_ddc.sv",
    "rtl/prfe_ddc_cic.sv",
    "rtl/prfe_ddc_multiplier.sv",
    "rtl/prfe_ddc_sincos.sv",
    "rtl/prfe_derot.sv",
    "rtl/prfe_icg.sv",
    "rtl/prfe_phase.sv",
    "rtl/prfe_phase_backward.sv",
    "rtl/prfe_phase_cordic.sv",
    "rtl/prfe_phase_gain.sv",
    "rtl/prfe_qbuf.sv",
    "rtl/prfe_regs.sv",
    "rtl/prfe_regs_host.sv",
    "rtl/prfe_regs_sample.sv",
    "rtl/prfe_revision.sv",
    "rtl/prfe_rrc.sv",
    "rtl/prfe_rrc_tap.sv",
    "rtl/prfe_sram_256x32.sv",
    "rtl/prfe_sram_256x34.sv",
    "rtl/prfe_sram_256x64.sv",
    "rtl/prfe_sync.sv",
    "rtl/prfe_sync_energy.sv",
    "rtl/prfe_sync_gate.sv",
    "rtl/prfe_sync_level.sv",
    "rtl/prfe_sync_tree.sv",
    "rtl/prfe_timing.sv",
    "rtl/prfe_timing_interp.sv",
    "rtl/prfe_timing_loop.sv",
    "rtl/prfe_timing_start.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sclk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "srst_n",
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
    "top": "prfe_tb",
    "files": [
      "tb/prfe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/workload",
      "tests/cases/ppm_plus",
      "tests/cases/ppm_minus",
      "tests/cases/idle",
      "tests/cases/partial",
      "tests/cases/gaps",
      "tests/cases/lock",
      "tests/cases/sreset",
      "tests/cases/hreset",
      "tests/cases/regs",
      "tests/cases/resets_both",
      "tests/cases/edge"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.8",
      "+test=ppm_plus +period_ns=0.8",
      "+test=ppm_minus +period_ns=0.8",
      "+test=idle +period_ns=0.8",
      "+test=partial +period_ns=0.8",
      "+test=gaps +period_ns=0.8",
      "+test=lock +period_ns=0.8",
      "+test=sreset +period_ns=0.8",
      "+test=hreset +period_ns=0.8",
      "+test=regs +period_ns=0.8",
      "+test=resets_both +period_ns=0.8",
      "+test=edge +period_ns=0.8"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/top.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/prfe/setup.tcl",
    "sdc": [
      "constraints/prfe_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
