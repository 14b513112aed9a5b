# Frame-buffer copy proof

[options]
mode prove
multiclock on
timeout 1500

[engines]
abc pdr

[script]
read_slang --top copy_props cells.v clk_gate.v clk_mux.v clk_div2.v sync_2ff.v rst_sync.v sat_limit.v booth_digits.v booth_product.v offset_est.v gain_mul.v phase_seq.v adapt_fir.v dlms.v lane_dp.v adc_fifo.v win_ctl.v chan_tag.v lane_regs.v rxfe_lane.v clk_rst.v win_ctrl.v ctram_64x64.v fbank_256x64.v fb_xbar.v fb_rdseq.v axil_regs.v rxfe_top.v fakeram_256x64.v fakeregfile_64x64.v copy_props.sv
hierarchy -top copy_props
# Cut the lanes to free outputs, which can only add behaviour
cutpoint w:dut.u_lane*.win_sync w:dut.u_lane*.win_busy w:dut.u_lane*.smp_* w:dut.u_lane*.reg_ack w:dut.u_lane*.reg_rdata
prep -top copy_props

[files]
cells.v
copy_props.sv
../rtl/top/clk_rst.v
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
