{
  "top": "brodick_cfr",
  "files": [
    "rtl/cfr_pkg.sv",
    "rtl/cfr_mbist_pkg.sv",
    "rtl/brodick_cfr.sv",
    "rtl/cfr_axi_regs.sv",
    "rtl/cfr_bin_weight.sv",
    "rtl/cfr_capture_pipe.sv",
    "rtl/cfr_clipper.sv",
    "rtl/cfr_clock_gate.sv",
    "rtl/cfr_fft_butterfly.sv",
    "rtl/cfr_fft_clamp.sv",
    "rtl/cfr_fft_delay.sv",
    "rtl/cfr_fft_dif.sv",
    "rtl/cfr_fft_dit.sv",
    "rtl/cfr_fft_twiddle.sv",
    "rtl/cfr_fft_twiddle_rom.sv",
    "rtl/cfr_fft_w16.sv",
    "rtl/cfr_input.sv",
    "rtl/cfr_iteration.sv",
    "rtl/cfr_mask_port.sv",
    "rtl/cfr_mbist.sv",
    "rtl/cfr_mbist_collar.sv",
    "rtl/cfr_mult_pipe.sv",
    "rtl/cfr_output.sv",
    "rtl/cfr_rsqrt_table.sv",
    "rtl/cfr_scan_bypass.sv",
    "rtl/cfr_scan_observe.sv",
    "rtl/cfr_sram_delay.sv",
    "rtl/cfr_sram_mask.sv",
    "rtl/cfr_sram_sig.sv",
    "rtl/cfr_subtract.sv",
    "rtl/cfr_sync.sv",
    "rtl/cfr_tap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "clk_axi",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brodick_cfr_tb",
    "files": [
      "tb/brodick_cfr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=composite",
      "+test=composite +seed=2",
      "+test=backpressure",
      "+test=backpressure +seed=2",
      "+test=flush",
      "+test=banks",
      "+test=resets",
      "+test=axi",
      "+test=mbist +sram_fault=u_fwd_delay64:short:41:62:63+u_fwd_delay64:stuck0:50:63",
      "+test=mbist_fault +sram_fault=u_sig1:short:165:50:54+u_inv_delay64:stuck1:37:60",
      "+test=mbist_fault +sram_fault=u_inv_delay32:short:26:41:43"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cfr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": 512
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
