{
  "top": "pru",
  "files": [
    "build/eco1/src/rtl/pru_pkg.sv",
    "build/eco1/src/rtl/pru_sync.sv",
    "build/eco1/src/rtl/pru_reset_sync.sv",
    "build/eco1/src/rtl/pru_clock_gate.sv",
    "build/eco1/src/rtl/pru_clock_mux.sv",
    "build/eco1/src/rtl/pru_sram.sv",
    "build/eco1/src/rtl/pru_rx_fifo.sv",
    "build/eco1/src/rtl/pru_seq.sv",
    "build/eco1/src/rtl/pru_cordic.sv",
    "build/eco1/src/rtl/pru_burst.sv",
    "build/eco1/src/rtl/pru_tracker.sv",
    "build/eco1/src/rtl/pru_phasor_table.sv",
    "build/eco1/src/rtl/pru_corr_nco.sv",
    "build/eco1/src/rtl/pru_rotator.sv",
    "build/eco1/src/rtl/pru_prev_h.sv",
    "build/eco1/src/rtl/pru_lane.sv",
    "build/eco1/src/rtl/pru_out.sv",
    "build/eco1/src/rtl/pru_ahb_regs.sv",
    "build/eco1/src/rtl/pru_cfg_cdc.sv",
    "build/eco1/src/rtl/pru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "clk_rx",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_fab",
      "period_ns": 16.666,
      "target_ns": 16.666
    },
    {
      "port": "scan_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pru_tb",
    "files": [
      "build/eco1/src/tb/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "build/eco1/src/tb/pru_ref_pkg.sv",
      "build/eco1/src/tb/pru_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=latency",
      "+test=inputs",
      "+test=config",
      "+test=resets",
      "+test=review",
      "+test=counters",
      "+test=scan"
    ],
    "defines": {
      "PRU_GRADE_90": "1"
    }
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/tb/pru_ref_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/pru_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "PRU_GRADE_90": "1"
  }
}
