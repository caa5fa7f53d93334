{
  "top": "prfe",
  "files": [
    "build/prfe_eco/src/rtl/prfe_pkg.sv",
    "build/prfe_eco/src/rtl/prfe.sv",
    "build/prfe_eco/src/rtl/prfe_cdc_sync.sv",
    "build/prfe_eco/src/rtl/prfe_clkctl.sv",
    "build/prfe_eco/src/rtl/prfe_ddc.sv",
    "build/prfe_eco/src/rtl/prfe_ddc_cic.sv",
    "build/prfe_eco/src/rtl/prfe_ddc_multiplier.sv",
    "build/prfe_eco/src/rtl/prfe_ddc_sincos.sv",
    "build/prfe_eco/src/rtl/prfe_derot.sv",
    "build/prfe_eco/src/rtl/prfe_icg.sv",
    "build/prfe_eco/src/rtl/prfe_phase.sv",
    "build/prfe_eco/src/rtl/prfe_phase_backward.sv",
    "build/prfe_eco/src/rtl/prfe_phase_cordic.sv",
    "build/prfe_eco/src/rtl/prfe_phase_gain.sv",
    "build/prfe_eco/src/rtl/prfe_qbuf.sv",
    "build/prfe_eco/src/rtl/prfe_regs.sv",
    "build/prfe_eco/src/rtl/prfe_regs_host.sv",
    "build/prfe_eco/src/rtl/prfe_regs_sample.sv",
    "build/prfe_eco/src/rtl/prfe_rrc.sv",
    "build/prfe_eco/src/rtl/prfe_rrc_tap.sv",
    "build/prfe_eco/src/rtl/prfe_sram_256x32.sv",
    "build/prfe_eco/src/rtl/prfe_sram_256x34.sv",
    "build/prfe_eco/src/rtl/prfe_sram_256x64.sv",
    "build/prfe_eco/src/rtl/prfe_sync.sv",
    "build/prfe_eco/src/rtl/prfe_sync_energy.sv",
    "build/prfe_eco/src/rtl/prfe_sync_gate.sv",
    "build/prfe_eco/src/rtl/prfe_sync_level.sv",
    "build/prfe_eco/src/rtl/prfe_sync_tree.sv",
    "build/prfe_eco/src/rtl/prfe_timing.sv",
    "build/prfe_eco/src/rtl/prfe_timing_interp.sv",
    "build/prfe_eco/src/rtl/prfe_timing_loop.sv",
    "build/prfe_eco/src/rtl/prfe_timing_start.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sclk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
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
      "build/prfe_eco/src/tb/prfe_tb.sv"
    ],
    "inc": [
      "build/prfe_eco/src/tb"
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
      "tests/cases/edge",
      "build/prfe_eco/src/tests/cases/refused"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ppm_plus",
      "+test=ppm_minus",
      "+test=idle",
      "+test=partial",
      "+test=gaps",
      "+test=lock",
      "+test=sreset",
      "+test=hreset",
      "+test=regs",
      "+test=resets_both",
      "+test=edge"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/prfe_eco/src/model/top.py",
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
