# Lane clear and reset proof

[tasks]
prove width free_fall case_reads case_drain case_product_reset case_reset_read case_busy_start case_drain_quiet case_drain_unreset case_sync_unreset case_sync: lane
reach: lane cover
top case_top_busy case_top_short: window
top_reach: window cover

[options]
~cover: mode prove
cover: mode cover
timeout 300
reach: depth 80
top_reach: depth 40

[engines]
~cover: abc pdr
cover: smtbmc yices

[script]
prove: read_slang --top lane_clear_props cells.v clk_gate.v clk_mux.v sync_2ff.v rst_sync.v sat_limit.v booth_digits.v booth_product.v offset_est.v gain_mul.v phase_seq.v adapt_fir.v dlms.v lane_dp.v adc_fifo.v win_ctl.v chan_tag.v lane_regs.v rxfe_lane.v lane_clear_props.sv
width: read_slang --top lane_clear_props -D RESET_WIDTH cells.v clk_gate.v clk_mux.v sync_2ff.v rst_sync.v sat_limit.v booth_digits.v booth_product.v offset_est.v gain_mul.v phase_seq.v adapt_fir.v dlms.v lane_dp.v adc_fifo.v win_ctl.v chan_tag.v lane_regs.v rxfe_lane.v lane_clear_props.sv
reach: read_slang --top lane_clear_props -D REACH cells.v clk_gate.v clk_mux.v sync_2ff.v rst_sync.v sat_limit.v booth_digits.v booth_product.v offset_est.v gain_mul.v phase_seq.v adapt_fir.v dlms.v lane_dp.v adc_fifo.v win_ctl.v chan_tag.v lane_regs.v rxfe_lane.v lane_clear_props.sv
free_fall: read_slang --top lane_clear_props -D FREE_FALL -D ONLY=1 cells.v clk_gate.v clk_mux.v sync_2ff.v rst_sync.v sat_limit.v booth_digits.v booth_product.v offset_est.v gain_mul.v phase_seq.v adapt_fir.v dlms.v lane_dp.v adc_fifo.v win_ctl.v chan_tag.v lane_regs.v rxfe_lane.v lane_clear_props.sv
case_reads: read_slang --top lane_clear_props -D ONLY=1 cells.v clk_gate.v clk_mux.v sync_2ff.v rst_sync.v sat_limit.v booth_digits.v booth_product.v offset_est.v gain_mul.v phase_seq.v adapt_fir.v dlms.v lane_dp.v adc_fifo.v win_ctl.v chan_tag.v lane_regs.v rxfe_lane.v lane_clear_props.sv
case_drain: read_slang --top lane_clear_props -D ONLY=1 cells.v clk_gate.v clk_mux.v sync_2ff.v rst_sync.v sat_limit.v booth_digits.v booth_product.v offset_est.v gain_mul.v phase_seq.v adapt_fir.v dlms.v lane_dp.v adc_fifo.v win_ctl.v chan_tag.v lane_regs.v rxfe_lane.v lane_clear_props.sv
case_product_reset: read_slang --top lane_clear_props -D ONLY=2 cells.v clk_gate.v clk_mux.v sync_2ff.v rst_sync.v sat_limit.v booth_digits.v booth_product.v offset_est.v gain_mul.v phase_seq.v adapt_fir.v dlms.v lane_dp.v adc_fifo.v win_ctl.v chan_tag.v lane_regs.v rxfe_lane.v lane_clear_props.sv
case_reset_read: read_slang --top lane_clear_props -D ONLY=3 cells.v clk_gate.v clk_mux.v sync_2ff.v rst_sync.v sat_limit.v booth_digits.v booth_product.v offset_est.v gain_mul.v phase_seq.v adapt_fir.v dlms.v lane_dp.v adc_fifo.v win_ctl.v chan_tag.v lane_regs.v rxfe_lane.v lane_clear_props.sv
case_busy_start: read_slang --top lane_clear_props -D ONLY=4 cells.v clk_gate.v clk_mux.v sync_2ff.v rst_sync.v sat_limit.v booth_digits.v booth_product.v offset_est.v gain_mul.v phase_seq.v adapt_fir.v dlms.v lane_dp.v adc_fifo.v win_ctl.v chan_tag.v lane_regs.v rxfe_lane.v lane_clear_props.sv
case_drain_quiet: read_slang --top lane_clear_props -D ONLY=5 cells.v clk_gate.v clk_mux.v sync_2ff.v rst_sync.v sat_limit.v booth_digits.v booth_product.v offset_est.v gain_mul.v phase_seq.v adapt_fir.v dlms.v lane_dp.v adc_fifo.v win_ctl.v chan_tag.v lane_regs.v rxfe_lane.v lane_clear_props.sv
case_drain_unreset: read_slang --top lane_clear_props -D ONLY=6 cells.v clk_gate.v clk_mux.v sync_2ff.v rst_sync.v sat_limit.v booth_digits.v booth_product.v offset_est.v gain_mul.v phase_seq.v adapt_fir.v dlms.v lane_dp.v adc_fifo.v win_ctl.v chan_tag.v lane_regs.v rxfe_lane.v lane_clear_props.sv
case_sync_unreset: read_slang --top lane_clear_props -D RESET_WIDTH -D ONLY=7 cells.v clk_gate.v clk_mux.v sync_2ff.v rst_sync.v sat_limit.v booth_digits.v booth_product.v offset_est.v gain_mul.v phase_seq.v adapt_fir.v dlms.v lane_dp.v adc_fifo.v win_ctl.v chan_tag.v lane_regs.v rxfe_lane.v lane_clear_props.sv
case_sync: read_slang --top lane_clear_props -D RESET_WIDTH -D ONLY=8 cells.v clk_gate.v clk_mux.v sync_2ff.v rst_sync.v sat_limit.v booth_digits.v booth_product.v offset_est.v gain_mul.v phase_seq.v adapt_fir.v dlms.v lane_dp.v adc_fifo.v win_ctl.v chan_tag.v lane_regs.v rxfe_lane.v lane_clear_props.sv
top: read_slang --top lane_clear_top_props win_ctrl.v lane_clear_top_props.sv
top_reach: read_slang --top lane_clear_top_props -D REACH win_ctrl.v lane_clear_top_props.sv
case_top_busy: read_slang --top lane_clear_top_props -D ONLY=1 win_ctrl.v lane_clear_top_props.sv
case_top_short: read_slang --top lane_clear_top_props -D ONLY=2 win_ctrl.v lane_clear_top_props.sv
window: prep -top lane_clear_top_props
lane:
hierarchy -top lane_clear_props
flatten
# Functional mode: pass core_clk through the clock muxes, and cut away the
# coefficient banks, which no check reads, with their gated clocks
opt_expr
cutpoint w:dut.u_dp.coef
opt_clean
# Cut the FIFO's converter side and the register bank to free values. The
# read slots stay, so rd_valid keeps the FIFO's own read rules.
cutpoint w:dut.rd_data w:dut.rd_mark w:dut.rd_real w:dut.distance w:dut.conv_run
cutpoint w:dut.gain w:dut.offset_en w:dut.offset_shift w:dut.mu w:dut.adapt_en
prep -top lane_clear_props
--

[files]
window: lane_clear_top_props.sv
top: ../rtl/top/win_ctrl.v
top_reach: ../rtl/top/win_ctrl.v
case_top_busy: win_ctrl.v ../tests/cases/lane_clear_top_busy/win_ctrl.v
case_top_short: win_ctrl.v ../tests/cases/lane_clear_top_short/win_ctrl.v
lane:
cells.v
lane_clear_props.sv
../rtl/common/clk_gate.v
../rtl/common/clk_mux.v
../rtl/common/sync_2ff.v
../rtl/lane/sat_limit.v
../rtl/lane/booth_digits.v
../rtl/lane/booth_product.v
../rtl/lane/offset_est.v
../rtl/lane/phase_seq.v
../rtl/lane/adapt_fir.v
../rtl/lane/dlms.v
../rtl/lane/lane_dp.v
../rtl/lane/adc_fifo.v
../rtl/lane/chan_tag.v
../rtl/lane/lane_regs.v
../rtl/lane/rxfe_lane.v
--
prove: ../rtl/common/rst_sync.v
width: ../rtl/common/rst_sync.v
reach: ../rtl/common/rst_sync.v
free_fall: ../rtl/common/rst_sync.v
case_reads: ../rtl/common/rst_sync.v
case_drain: ../rtl/common/rst_sync.v
case_product_reset: ../rtl/common/rst_sync.v
case_reset_read: ../rtl/common/rst_sync.v
case_busy_start: ../rtl/common/rst_sync.v
case_drain_unreset: ../rtl/common/rst_sync.v
case_drain_quiet: ../rtl/common/rst_sync.v
case_sync_unreset: rst_sync.v ../tests/cases/lane_clear_sync/rst_sync.v
case_sync: rst_sync.v ../tests/cases/lane_clear_sync/rst_sync.v
prove: ../rtl/lane/gain_mul.v
width: ../rtl/lane/gain_mul.v
reach: ../rtl/lane/gain_mul.v
free_fall: ../rtl/lane/gain_mul.v
case_reads: ../rtl/lane/gain_mul.v
case_drain: ../rtl/lane/gain_mul.v
case_product_reset: gain_mul.v ../tests/cases/lane_clear_product_reset/gain_mul.v
case_reset_read: ../rtl/lane/gain_mul.v
case_busy_start: ../rtl/lane/gain_mul.v
case_drain_unreset: ../rtl/lane/gain_mul.v
case_drain_quiet: ../rtl/lane/gain_mul.v
case_sync_unreset: ../rtl/lane/gain_mul.v
case_sync: ../rtl/lane/gain_mul.v
prove: ../rtl/lane/win_ctl.v
width: ../rtl/lane/win_ctl.v
reach: ../rtl/lane/win_ctl.v
free_fall: ../rtl/lane/win_ctl.v
case_reads: win_ctl.v ../tests/cases/lane_clear_reads/win_ctl.v
case_drain: win_ctl.v ../tests/cases/lane_clear_drain/win_ctl.v
case_product_reset: ../rtl/lane/win_ctl.v
case_reset_read: win_ctl.v ../tests/cases/lane_clear_reset_read/win_ctl.v
case_busy_start: win_ctl.v ../tests/cases/lane_clear_busy_start/win_ctl.v
case_drain_unreset: win_ctl.v ../tests/cases/lane_clear_drain/win_ctl.v
case_drain_quiet: win_ctl.v ../tests/cases/lane_clear_drain/win_ctl.v
case_sync_unreset: ../rtl/lane/win_ctl.v
case_sync: ../rtl/lane/win_ctl.v
