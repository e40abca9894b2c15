{
  "top": "wce_top",
  "files": [
    "build/wce_top_trial/sources/rtl/wce_sync.sv",
    "build/wce_top_trial/sources/rtl/wce_reset_retime.sv",
    "build/wce_top_trial/sources/rtl/wce_clock_gate.sv",
    "build/wce_top_trial/sources/rtl/wce_ring_ram.sv",
    "build/wce_top_trial/sources/rtl/wce_config_shadow.sv",
    "build/wce_top_trial/sources/rtl/wce_correction.sv",
    "build/wce_top_trial/sources/rtl/wce_trigger.sv",
    "build/wce_top_trial/sources/rtl/wce_ring_control.sv",
    "build/wce_top_trial/sources/rtl/wce_packer.sv",
    "build/wce_top_trial/sources/rtl/wce_lead_delay.sv",
    "build/wce_top_trial/sources/rtl/wce_window.sv",
    "build/wce_top_trial/sources/rtl/wce_extraction.sv",
    "build/wce_top_trial/sources/rtl/wce_energy.sv",
    "build/wce_top_trial/sources/rtl/wce_selector.sv",
    "build/wce_top_trial/sources/rtl/wce_ring_bridge.sv",
    "build/wce_top_trial/sources/rtl/wce_status.sv",
    "build/wce_top_trial/sources/rtl/wce_position.sv",
    "build/wce_top_trial/sources/rtl/wce_reset_sync.sv",
    "build/wce_top_trial/sources/rtl/wce_clock_mux.sv",
    "build/wce_top_trial/sources/rtl/wce_bank_ram.sv",
    "build/wce_top_trial/sources/rtl/wce_result_ram.sv",
    "build/wce_top_trial/sources/rtl/wce_west_ports.sv",
    "build/wce_top_trial/sources/rtl/wce_clocks.sv",
    "build/wce_top_trial/sources/rtl/wce_reset_control.sv",
    "build/wce_top_trial/sources/rtl/wce_seg_writer.sv",
    "build/wce_top_trial/sources/rtl/wce_bank_arbiter.sv",
    "build/wce_top_trial/sources/rtl/wce_fit_read.sv",
    "build/wce_top_trial/sources/rtl/wce_fit_accumulate.sv",
    "build/wce_top_trial/sources/rtl/wce_fit_divide.sv",
    "build/wce_top_trial/sources/rtl/wce_fit_solve.sv",
    "build/wce_top_trial/sources/rtl/wce_fit_roots.sv",
    "build/wce_top_trial/sources/rtl/wce_fit.sv",
    "build/wce_top_trial/sources/rtl/wce_formatter.sv",
    "build/wce_top_trial/sources/rtl/wce_result_fifo.sv",
    "build/wce_top_trial/sources/rtl/wce_result_stream.sv",
    "build/wce_top_trial/sources/rtl/wce_ring_host.sv",
    "build/wce_top_trial/sources/rtl/wce_revision_bit.sv",
    "build/wce_top_trial/sources/rtl/wce_regs.sv",
    "build/wce_top_trial/sources/rtl/wce_ahb_slave.sv",
    "build/wce_top_trial/sources/rtl/wce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 6.249,
      "target_ns": 6.25
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "test_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wce_tb",
    "files": [
      "build/wce_top_trial/sources/tb/wce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
  "spec": "doc/specification.rst",
  "model": "model/record.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "wce_position"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/wce_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fit_cycles_per_segment",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
