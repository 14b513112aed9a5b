# Configuration hold proof

[tasks]
prove
reach
phase
lanes
case_handshakes
case_cfg_reset
case_lane_acks
case_fall
case_phase
case_ready_lanes
case_release_lanes

[options]
~reach: mode prove
reach: mode cover
reach: depth 80
multiclock on

[engines]
~reach: abc pdr
reach: smtbmc yices

[script]
prove: read_slang --top cfg_hold_props cells.v clk_gate.v clk_mux.v clk_div2.v sync_2ff.v rst_sync.v sat_limit.v booth_digits.v booth_product.v offset_est.v gain_mul.v phase_seq.v adapt_fir.v dlms.v lane_dp.v adc_fifo.v win_ctl.v chan_tag.v lane_regs.v rxfe_lane.v clk_rst.v win_ctrl.v ctram_64x64.v fbank_256x64.v fb_xbar.v fb_rdseq.v axil_regs.v rxfe_top.v fakeram_256x64.v fakeregfile_64x64.v cfg_hold_props.sv
reach: read_slang --top cfg_hold_props cells.v clk_gate.v clk_mux.v clk_div2.v sync_2ff.v rst_sync.v sat_limit.v booth_digits.v booth_product.v offset_est.v gain_mul.v phase_seq.v adapt_fir.v dlms.v lane_dp.v adc_fifo.v win_ctl.v chan_tag.v lane_regs.v rxfe_lane.v clk_rst.v win_ctrl.v ctram_64x64.v fbank_256x64.v fb_xbar.v fb_rdseq.v axil_regs.v rxfe_top.v fakeram_256x64.v fakeregfile_64x64.v cfg_hold_props.sv
phase: read_slang --top cfg_hold_props -D CFG_PHASE cells.v clk_gate.v clk_mux.v clk_div2.v sync_2ff.v rst_sync.v sat_limit.v booth_digits.v booth_product.v offset_est.v gain_mul.v phase_seq.v adapt_fir.v dlms.v lane_dp.v adc_fifo.v win_ctl.v chan_tag.v lane_regs.v rxfe_lane.v clk_rst.v win_ctrl.v ctram_64x64.v fbank_256x64.v fb_xbar.v fb_rdseq.v axil_regs.v rxfe_top.v fakeram_256x64.v fakeregfile_64x64.v cfg_hold_props.sv
lanes: read_slang --top cfg_hold_props -D LANE_RESET cells.v clk_gate.v clk_mux.v clk_div2.v sync_2ff.v rst_sync.v sat_limit.v booth_digits.v booth_product.v offset_est.v gain_mul.v phase_seq.v adapt_fir.v dlms.v lane_dp.v adc_fifo.v win_ctl.v chan_tag.v lane_regs.v rxfe_lane.v clk_rst.v win_ctrl.v ctram_64x64.v fbank_256x64.v fb_xbar.v fb_rdseq.v axil_regs.v rxfe_top.v fakeram_256x64.v fakeregfile_64x64.v cfg_hold_props.sv
case_handshakes: read_slang --top cfg_hold_props -D ONLY=1 cells.v clk_gate.v clk_mux.v clk_div2.v sync_2ff.v rst_sync.v sat_limit.v booth_digits.v booth_product.v offset_est.v gain_mul.v phase_seq.v adapt_fir.v dlms.v lane_dp.v adc_fifo.v win_ctl.v chan_tag.v lane_regs.v rxfe_lane.v clk_rst.v win_ctrl.v ctram_64x64.v fbank_256x64.v fb_xbar.v fb_rdseq.v axil_regs.v rxfe_top.v fakeram_256x64.v fakeregfile_64x64.v cfg_hold_props.sv
case_cfg_reset: read_slang --top cfg_hold_props -D ONLY=2 cells.v clk_gate.v clk_mux.v clk_div2.v sync_2ff.v rst_sync.v sat_limit.v booth_digits.v booth_product.v offset_est.v gain_mul.v phase_seq.v adapt_fir.v dlms.v lane_dp.v adc_fifo.v win_ctl.v chan_tag.v lane_regs.v rxfe_lane.v clk_rst.v win_ctrl.v ctram_64x64.v fbank_256x64.v fb_xbar.v fb_rdseq.v axil_regs.v rxfe_top.v fakeram_256x64.v fakeregfile_64x64.v cfg_hold_props.sv
case_lane_acks: read_slang --top cfg_hold_props -D ONLY=3 cells.v clk_gate.v clk_mux.v clk_div2.v sync_2ff.v rst_sync.v sat_limit.v booth_digits.v booth_product.v offset_est.v gain_mul.v phase_seq.v adapt_fir.v dlms.v lane_dp.v adc_fifo.v win_ctl.v chan_tag.v lane_regs.v rxfe_lane.v clk_rst.v win_ctrl.v ctram_64x64.v fbank_256x64.v fb_xbar.v fb_rdseq.v axil_regs.v rxfe_top.v fakeram_256x64.v fakeregfile_64x64.v cfg_hold_props.sv
case_fall: read_slang --top cfg_hold_props -D ONLY=4 cells.v clk_gate.v clk_mux.v clk_div2.v sync_2ff.v rst_sync.v sat_limit.v booth_digits.v booth_product.v offset_est.v gain_mul.v phase_seq.v adapt_fir.v dlms.v lane_dp.v adc_fifo.v win_ctl.v chan_tag.v lane_regs.v rxfe_lane.v clk_rst.v win_ctrl.v ctram_64x64.v fbank_256x64.v fb_xbar.v fb_rdseq.v axil_regs.v rxfe_top.v fakeram_256x64.v fakeregfile_64x64.v cfg_hold_props.sv
case_phase: read_slang --top cfg_hold_props -D ONLY=5 cells.v clk_gate.v clk_mux.v clk_div2.v sync_2ff.v rst_sync.v sat_limit.v booth_digits.v booth_product.v offset_est.v gain_mul.v phase_seq.v adapt_fir.v dlms.v lane_dp.v adc_fifo.v win_ctl.v chan_tag.v lane_regs.v rxfe_lane.v clk_rst.v win_ctrl.v ctram_64x64.v fbank_256x64.v fb_xbar.v fb_rdseq.v axil_regs.v rxfe_top.v fakeram_256x64.v fakeregfile_64x64.v cfg_hold_props.sv
case_ready_lanes: read_slang --top cfg_hold_props -D ONLY=6 cells.v clk_gate.v clk_mux.v clk_div2.v sync_2ff.v rst_sync.v sat_limit.v booth_digits.v booth_product.v offset_est.v gain_mul.v phase_seq.v adapt_fir.v dlms.v lane_dp.v adc_fifo.v win_ctl.v chan_tag.v lane_regs.v rxfe_lane.v clk_rst.v win_ctrl.v ctram_64x64.v fbank_256x64.v fb_xbar.v fb_rdseq.v axil_regs.v rxfe_top.v fakeram_256x64.v fakeregfile_64x64.v cfg_hold_props.sv
case_release_lanes: read_slang --top cfg_hold_props -D ONLY=7 cells.v clk_gate.v clk_mux.v clk_div2.v sync_2ff.v rst_sync.v sat_limit.v booth_digits.v booth_product.v offset_est.v gain_mul.v phase_seq.v adapt_fir.v dlms.v lane_dp.v adc_fifo.v win_ctl.v chan_tag.v lane_regs.v rxfe_lane.v clk_rst.v win_ctrl.v ctram_64x64.v fbank_256x64.v fb_xbar.v fb_rdseq.v axil_regs.v rxfe_top.v fakeram_256x64.v fakeregfile_64x64.v cfg_hold_props.sv
prep -top cfg_hold_props

[files]
cells.v
cfg_hold_props.sv
prove: ../rtl/top/clk_rst.v
reach: ../rtl/top/clk_rst.v
phase: ../rtl/top/clk_rst.v
lanes: ../rtl/top/clk_rst.v
case_handshakes: ../tests/cases/cfg_hold_early/clk_rst.v
case_cfg_reset: ../tests/cases/cfg_hold_early/clk_rst.v
case_lane_acks: ../tests/cases/cfg_hold_early/clk_rst.v
case_fall: ../tests/cases/cfg_hold_fall/clk_rst.v
case_phase: ../tests/cases/cfg_hold_odd/clk_rst.v
case_ready_lanes: ../tests/cases/cfg_port_early/clk_rst.v
case_release_lanes: ../tests/cases/cfg_port_early/clk_rst.v
../rtl/common/clk_gate.v
../rtl/common/clk_mux.v
../rtl/common/clk_div2.v
../rtl/common/sync_2ff.v
../rtl/common/rst_sync.v
../rtl/lane/sat_limit.v
../rtl/lane/booth_digits.v
../rtl/lane/booth_product.v
../rtl/lane/offset_est.v
../rtl/lane/gain_mul.v
../rtl/lane/phase_seq.v
../rtl/lane/adapt_fir.v
../rtl/lane/dlms.v
../rtl/lane/lane_dp.v
../rtl/lane/adc_fifo.v
../rtl/lane/win_ctl.v
../rtl/lane/chan_tag.v
../rtl/lane/lane_regs.v
../rtl/lane/rxfe_lane.v
../rtl/top/win_ctrl.v
../rtl/top/ctram_64x64.v
../rtl/top/fbank_256x64.v
../rtl/top/fb_xbar.v
../rtl/top/fb_rdseq.v
../rtl/top/axil_regs.v
../rtl/top/rxfe_top.v
../rtl/macros/fakeram_256x64.v
../rtl/macros/fakeregfile_64x64.v
