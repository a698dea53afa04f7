{
  "top": "pru",
  "files": [
    "rtl/pru_pkg.sv",
    "rtl/pru_sync.sv",
    "rtl/pru_reset_sync.sv",
    "rtl/pru_clock_gate.sv",
    "rtl/pru_clock_mux.sv",
    "rtl/pru_sram.sv",
    "rtl/pru_rx_fifo.sv",
    "rtl/pru_seq.sv",
    "rtl/pru_cordic.sv",
    "rtl/pru_burst.sv",
    "rtl/pru_tracker.sv",
    "rtl/pru_phasor_table.sv",
    "rtl/pru_corr_nco.sv",
    "rtl/pru_rotator.sv",
    "rtl/pru_prev_h.sv",
    "rtl/pru_lane.sv",
    "rtl/pru_out.sv",
    "rtl/pru_ahb_regs.sv",
    "rtl/pru_cfg_cdc.sv",
    "rtl/pru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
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
      "tb/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/pru_ref_pkg.sv",
      "tb/pru_tb.sv"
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
      "+test=long_bursts",
      "+test=core_reset_status",
      "+test=counters",
      "+test=scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pru_ref_pkg.sv",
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
  }
}
