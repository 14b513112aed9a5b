{
  "top": "rxfe_top",
  "files": [
    "build/r16/src/rtl/common/clk_gate.v",
    "build/r16/src/rtl/common/clk_mux.v",
    "build/r16/src/rtl/common/clk_div2.v",
    "build/r16/src/rtl/common/sync_2ff.v",
    "build/r16/src/rtl/common/rst_sync.v",
    "build/r16/src/rtl/common/rst_force.v",
    "build/r16/src/rtl/lane/sat_limit.v",
    "build/r16/src/rtl/lane/booth_digits.v",
    "build/r16/src/rtl/lane/booth_product.v",
    "build/r16/src/rtl/lane/offset_est.v",
    "build/r16/src/rtl/lane/gain_mul.v",
    "build/r16/src/rtl/lane/phase_seq.v",
    "build/r16/src/rtl/lane/adapt_fir.v",
    "build/r16/src/rtl/lane/dlms.v",
    "build/r16/src/rtl/lane/lane_dp.v",
    "build/r16/src/rtl/lane/adc_fifo.v",
    "build/r16/src/rtl/lane/win_ctl.v",
    "build/r16/src/rtl/lane/chan_tag.v",
    "build/r16/src/rtl/lane/lane_regs.v",
    "build/r16/src/rtl/lane/rxfe_lane.v",
    "build/r16/src/rtl/top/clk_rst.v",
    "build/r16/src/rtl/top/win_ctrl.v",
    "build/r16/src/rtl/top/ctram_64x64.v",
    "build/r16/src/rtl/top/fbank_256x64.v",
    "build/r16/src/rtl/top/fb_xbar.v",
    "build/r16/src/rtl/top/fb_rdseq.v",
    "build/r16/src/rtl/top/axil_regs.v",
    "build/r16/src/rtl/top/rxfe_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "adc_clk0",
      "period_ns": 2.963,
      "target_ns": 2.963
    },
    {
      "port": "adc_clk1",
      "period_ns": 2.963,
      "target_ns": 2.963
    },
    {
      "port": "adc_clk2",
      "period_ns": 2.963,
      "target_ns": 2.963
    },
    {
      "port": "adc_clk3",
      "period_ns": 2.963,
      "target_ns": 2.963
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxfe_top_tb",
    "files": [
      "build/r16/src/tb/rxfe_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top_golden"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=golden",
      "+test=reset_core +seed=2",
      "+test=reset_cfg,reset_pending +seed=3",
      "+test=converter,late_return,reset_before_mark +seed=4",
      "+test=align +seed=5",
      "+test=close,status_edges +seed=6",
      "+test=registers +seed=7",
      "+test=stall_inside,stall_beyond +seed=8",
      "+test=random,unmapped +seed=10",
      "+test=coefficients +seed=11",
      "+test=taps +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/r16/src/model/rxfe_model.py",
  "macros": [
    "rxfe_lane",
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rxfe_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
