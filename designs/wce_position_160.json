{
  "top": "wce_position",
  "files": [
    "rtl/wce_sync.sv",
    "rtl/wce_reset_retime.sv",
    "rtl/wce_clock_gate.sv",
    "rtl/wce_ring_ram.sv",
    "rtl/wce_config_shadow.sv",
    "rtl/wce_correction.sv",
    "rtl/wce_trigger.sv",
    "rtl/wce_ring_control.sv",
    "rtl/wce_packer.sv",
    "rtl/wce_lead_delay.sv",
    "rtl/wce_window.sv",
    "rtl/wce_extraction.sv",
    "rtl/wce_energy.sv",
    "rtl/wce_selector.sv",
    "rtl/wce_ring_bridge.sv",
    "rtl/wce_status.sv",
    "rtl/wce_position.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 6.249,
      "target_ns": 6.25
    },
    {
      "port": "clk_half",
      "period_ns": 12.498,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_half_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wce_tb",
    "files": [
      "rtl/wce_reset_sync.sv",
      "rtl/wce_clock_mux.sv",
      "rtl/wce_bank_ram.sv",
      "rtl/wce_result_ram.sv",
      "rtl/wce_west_ports.sv",
      "rtl/wce_clocks.sv",
      "rtl/wce_reset_control.sv",
      "rtl/wce_seg_writer.sv",
      "rtl/wce_bank_arbiter.sv",
      "rtl/wce_fit_read.sv",
      "rtl/wce_fit_accumulate.sv",
      "rtl/wce_fit_divide.sv",
      "rtl/wce_fit_solve.sv",
      "rtl/wce_fit_roots.sv",
      "rtl/wce_fit.sv",
      "rtl/wce_formatter.sv",
      "rtl/wce_result_fifo.sv",
      "rtl/wce_result_stream.sv",
      "rtl/wce_ring_host.sv",
      "rtl/wce_revision_bit.sv",
      "rtl/wce_regs.sv",
      "rtl/wce_ahb_slave.sv",
      "rtl/wce_top.sv",
      "tb/tie_cells.v",
      "tb/wce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_position0",
    "plusargs": [
      "+test=workload",
      "+test=basic +seed=1",
      "+test=falling_gaps +seed=2",
      "+test=ramp +seed=3",
      "+test=clamp +seed=4",
      "+test=ahb +seed=5",
      "+test=ring_race +seed=6",
      "+test=disarm +seed=7",
      "+test=smp_reset +seed=8",
      "+test=host_reset +seed=9",
      "+test=both_resets +seed=10 +verilator+rand+reset+2",
      "+test=saturation +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/position.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/wce_position_func.sdc"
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
