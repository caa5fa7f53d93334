{
  "top": "prfe",
  "files": [
    "build/prfe_metal/src/rtl/prfe_pkg.sv",
    "build/prfe_metal/src/rtl/prfe.sv",
    "build/prfe_metal/src/rtl/prfe_cdc_sync.sv",
    "build/prfe_metal/src/rtl/prfe_clkctl.sv",
    "build/prfe_metal/src/rtl/prfe_ddc.sv",
    "build/prfe_metal/src/rtl/prfe_ddc_cic.sv",
    "build/prfe_metal/src/rtl/prfe_ddc_multiplier.sv",
    "build/prfe_metal/src/rtl/prfe_ddc_sincos.sv",
    "build/prfe_metal/src/rtl/prfe_derot.sv",
    "build/prfe_metal/src/rtl/prfe_icg.sv",
    "build/prfe_metal/src/rtl/prfe_phase.sv",
    "build/prfe_metal/src/rtl/prfe_phase_backward.sv",
    "build/prfe_metal/src/rtl/prfe_phase_cordic.sv",
    "build/prfe_metal/src/rtl/prfe_phase_gain.sv",
    "build/prfe_metal/src/rtl/prfe_qbuf.sv",
    "build/prfe_metal/src/rtl/prfe_regs.sv",
    "build/prfe_metal/src/rtl/prfe_regs_host.sv",
    "build/prfe_metal/src/rtl/prfe_regs_sample.sv",
    "build/prfe_metal/src/rtl/prfe_revision.sv",
    "build/prfe_metal/src/rtl/prfe_rrc.sv",
    "build/prfe_metal/src/rtl/prfe_rrc_tap.sv",
    "build/prfe_metal/src/rtl/prfe_sram_256x32.sv",
    "build/prfe_metal/src/rtl/prfe_sram_256x34.sv",
    "build/prfe_metal/src/rtl/prfe_sram_256x64.sv",
    "build/prfe_metal/src/rtl/prfe_sync.sv",
    "build/prfe_metal/src/rtl/prfe_sync_energy.sv",
    "build/prfe_metal/src/rtl/prfe_sync_gate.sv",
    "build/prfe_metal/src/rtl/prfe_sync_level.sv",
    "build/prfe_metal/src/rtl/prfe_sync_tree.sv",
    "build/prfe_metal/src/rtl/prfe_timing.sv",
    "build/prfe_metal/src/rtl/prfe_timing_interp.sv",
    "build/prfe_metal/src/rtl/prfe_timing_loop.sv",
    "build/prfe_metal/src/rtl/prfe_timing_start.sv"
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
      "build/prfe_metal/src/tb/prfe_tb.sv"
    ],
    "inc": [
      "build/prfe_metal/src/tb"
    ],
    "data": [
      "build/prfe_metal/src/tests/cases/workload",
      "build/prfe_metal/src/tests/cases/ppm_plus",
      "build/prfe_metal/src/tests/cases/ppm_minus",
      "build/prfe_metal/src/tests/cases/idle",
      "build/prfe_metal/src/tests/cases/partial",
      "build/prfe_metal/src/tests/cases/gaps",
      "build/prfe_metal/src/tests/cases/lock",
      "build/prfe_metal/src/tests/cases/sreset",
      "build/prfe_metal/src/tests/cases/hreset",
      "build/prfe_metal/src/tests/cases/regs",
      "build/prfe_metal/src/tests/cases/resets_both",
      "build/prfe_metal/src/tests/cases/edge"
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
  "model": "build/prfe_metal/src/model/top.py",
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
