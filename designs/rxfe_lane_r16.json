{
  "top": "rxfe_lane",
  "files": [
    "build/r16/src/rtl/common/clk_gate.v",
    "build/r16/src/rtl/common/clk_mux.v",
    "build/r16/src/rtl/common/sync_2ff.v",
    "build/r16/src/rtl/common/rst_sync.v",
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
    "build/r16/src/rtl/lane/rxfe_lane.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.4814,
      "target_ns": 1.4814
    },
    {
      "port": "adc_clk",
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
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxfe_lane_tb",
    "files": [
      "build/r16/src/tb/rxfe_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=golden +seed=1",
      "+test=reset_core +seed=2",
      "+test=reset_cfg +seed=3",
      "+test=reset_adc +seed=4",
      "+test=gaps +seed=5",
      "+test=stops +seed=6",
      "+test=regs +seed=7",
      "+test=arith +seed=8",
      "+test=adc_start +seed=9",
      "+test=history +seed=11",
      "+test=late_return,reset_before_mark +seed=13"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/r16/src/model/rxfe_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rxfe_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
