# Lane mutant equivalence proofs

[tasks]
lane4
tags4: reads
busy4: reads
control4
framed4
bmc4
lane110
framed110
tags110
case_gain
case_tags: reads
case_busy4: reads

[options]
lane4: mode prove
lane4: timeout 1800
tags4: mode prove
tags4: timeout 900
case_tags: mode prove
case_tags: timeout 900
busy4: mode prove
busy4: timeout 900
case_busy4: mode prove
case_busy4: timeout 900
control4: mode prove
framed4: mode prove
bmc4: mode bmc
bmc4: depth 40
lane110: mode prove
framed110: mode bmc
tags110: mode prove
case_gain: mode bmc
framed110: depth 90
case_gain: depth 90

[engines]
lane4: abc pdr
tags4: abc pdr
case_tags: abc pdr
busy4: abc pdr
case_busy4: abc pdr
control4: abc pdr
framed4: abc pdr
bmc4: abc bmc3
lane110: abc pdr
framed110: smtbmc yices
tags110: abc pdr
case_gain: smtbmc yices

[script]
lane4: read_slang --top lane_mutants -v mutant=mutant_gain_mul.v cells.v clk_gate.v clk_mux.v sync_2ff.v rst_sync.v sat_limit.v booth_digits.v booth_product.v offset_est.v gain_mul.v phase_seq.v adapt_fir.v dlms.v lane_dp.v adc_fifo.v win_ctl.v chan_tag.v lane_regs.v rxfe_lane.v lane_mutants_props.sv
tags4: read_slang --top lane_mutants -D RTL_READS -D TAGS_ONLY -v mutant=mutant_gain_mul.v cells.v clk_gate.v clk_mux.v sync_2ff.v rst_sync.v sat_limit.v booth_digits.v booth_product.v offset_est.v gain_mul.v phase_seq.v adapt_fir.v dlms.v lane_dp.v adc_fifo.v win_ctl.v chan_tag.v lane_regs.v rxfe_lane.v lane_mutants_props.sv
case_tags: read_slang --top lane_mutants -D RTL_READS -D TAGS_ONLY -v mutant=mutant_gain_mul.v cells.v clk_gate.v clk_mux.v sync_2ff.v rst_sync.v sat_limit.v booth_digits.v booth_product.v offset_est.v gain_mul.v phase_seq.v adapt_fir.v dlms.v lane_dp.v adc_fifo.v win_ctl.v chan_tag.v lane_regs.v rxfe_lane.v lane_mutants_props.sv
busy4: read_slang --top lane_mutants -D RTL_READS -D CONTROL_ONLY -D BUSY_LEMMAS -v mutant=mutant_gain_mul.v cells.v clk_gate.v clk_mux.v sync_2ff.v rst_sync.v sat_limit.v booth_digits.v booth_product.v offset_est.v gain_mul.v phase_seq.v adapt_fir.v dlms.v lane_dp.v adc_fifo.v win_ctl.v chan_tag.v lane_regs.v rxfe_lane.v lane_mutants_props.sv
case_busy4: read_slang --top lane_mutants -D RTL_READS -D CONTROL_ONLY -D BUSY_LEMMAS -v mutant=mutant_gain_mul.v cells.v clk_gate.v clk_mux.v sync_2ff.v rst_sync.v sat_limit.v booth_digits.v booth_product.v offset_est.v gain_mul.v phase_seq.v adapt_fir.v dlms.v lane_dp.v adc_fifo.v win_ctl.v chan_tag.v lane_regs.v rxfe_lane.v lane_mutants_props.sv
bmc4: read_slang --top lane_mutants -v mutant=mutant_gain_mul.v cells.v clk_gate.v clk_mux.v sync_2ff.v rst_sync.v sat_limit.v booth_digits.v booth_product.v offset_est.v gain_mul.v phase_seq.v adapt_fir.v dlms.v lane_dp.v adc_fifo.v win_ctl.v chan_tag.v lane_regs.v rxfe_lane.v lane_mutants_props.sv
framed4: read_slang --top lane_mutants -D FRAMED -v mutant=mutant_gain_mul.v cells.v clk_gate.v clk_mux.v sync_2ff.v rst_sync.v sat_limit.v booth_digits.v booth_product.v offset_est.v gain_mul.v phase_seq.v adapt_fir.v dlms.v lane_dp.v adc_fifo.v win_ctl.v chan_tag.v lane_regs.v rxfe_lane.v lane_mutants_props.sv
control4: read_slang --top lane_mutants -D CONTROL_ONLY -v mutant=mutant_gain_mul.v cells.v clk_gate.v clk_mux.v sync_2ff.v rst_sync.v sat_limit.v booth_digits.v booth_product.v offset_est.v gain_mul.v phase_seq.v adapt_fir.v dlms.v lane_dp.v adc_fifo.v win_ctl.v chan_tag.v lane_regs.v rxfe_lane.v lane_mutants_props.sv
lane110: read_slang --top lane_mutants -v mutant=mutant_phase_seq.v cells.v clk_gate.v clk_mux.v sync_2ff.v rst_sync.v sat_limit.v booth_digits.v booth_product.v offset_est.v gain_mul.v phase_seq.v adapt_fir.v dlms.v lane_dp.v adc_fifo.v win_ctl.v chan_tag.v lane_regs.v rxfe_lane.v lane_mutants_props.sv
framed110: read_slang --top lane_mutants -D FRAMED -v mutant=mutant_phase_seq.v cells.v clk_gate.v clk_mux.v sync_2ff.v rst_sync.v sat_limit.v booth_digits.v booth_product.v offset_est.v gain_mul.v phase_seq.v adapt_fir.v dlms.v lane_dp.v adc_fifo.v win_ctl.v chan_tag.v lane_regs.v rxfe_lane.v lane_mutants_props.sv
tags110: read_slang --top lane_mutants -D FRAMED -D TAGS_ONLY -v mutant=mutant_phase_seq.v cells.v clk_gate.v clk_mux.v sync_2ff.v rst_sync.v sat_limit.v booth_digits.v booth_product.v offset_est.v gain_mul.v phase_seq.v adapt_fir.v dlms.v lane_dp.v adc_fifo.v win_ctl.v chan_tag.v lane_regs.v rxfe_lane.v lane_mutants_props.sv
case_gain: read_slang --top lane_mutants -v mutant=mutant_gain_mul.v cells.v clk_gate.v clk_mux.v sync_2ff.v rst_sync.v sat_limit.v booth_digits.v booth_product.v offset_est.v gain_mul.v phase_seq.v adapt_fir.v dlms.v lane_dp.v adc_fifo.v win_ctl.v chan_tag.v lane_regs.v rxfe_lane.v lane_mutants_props.sv
hierarchy -top lane_mutants_props
flatten
# Functional mode: pass core_clk through the clock muxes, and cut away the
# coefficient banks, which no check reads, with their gated clocks
opt_expr
cutpoint w:dut.u_dp.coef w:fir_coef_unused
opt_clean
# Cut the gain data, the FIFO's read side and the register bank to free values.
# The models that read through the FIFO's read slots keep them.
cutpoint w:dut.u_dp.x2_even w:dut.u_dp.x2_odd
~reads: cutpoint w:dut.rd_valid w:dut.rd_data w:dut.rd_mark w:dut.rd_real w:dut.distance w:dut.conv_run
reads: cutpoint w:dut.rd_data w:dut.rd_mark w:dut.rd_real w:dut.distance w:dut.conv_run
cutpoint w:dut.gain w:dut.offset_en w:dut.offset_shift w:dut.mu w:dut.adapt_en
prep -top lane_mutants_props
# Each self-test case keeps only the assertion that it must fail on, so that
# the solver's choice among traces that also break other properties cannot
# change which property the case reports
case_gain: chformal -assert -remove t:$check t:$assert %u lane_mutants_props/win_busy_same %d
case_tags: chformal -assert -remove t:$check t:$assert %u lane_mutants_props/tagged_issue_same %d
case_busy4: chformal -assert -remove t:$check t:$assert %u lane_mutants_props/win_busy_same %d

[files]
lane4: mutant_gain_mul.v ../tests/cases/mutant_lane4/gain_mul.v
tags4: mutant_gain_mul.v ../tests/cases/mutant_lane4/gain_mul.v
case_tags: mutant_gain_mul.v ../tests/cases/lane_clear_gain_flags/gain_mul.v
busy4: mutant_gain_mul.v ../tests/cases/mutant_lane4/gain_mul.v
case_busy4: mutant_gain_mul.v ../tests/cases/lane_clear_gain_busy/gain_mul.v
bmc4: mutant_gain_mul.v ../tests/cases/mutant_lane4/gain_mul.v
framed4: mutant_gain_mul.v ../tests/cases/mutant_lane4/gain_mul.v
control4: mutant_gain_mul.v ../tests/cases/mutant_lane4/gain_mul.v
lane110: mutant_phase_seq.v ../tests/cases/mutant_lane110/phase_seq.v
framed110: mutant_phase_seq.v ../tests/cases/mutant_lane110/phase_seq.v
tags110: mutant_phase_seq.v ../tests/cases/mutant_lane110/phase_seq.v
case_gain: mutant_gain_mul.v ../tests/cases/mutant_gain_bad/gain_mul.v
cells.v
lane_mutants_props.sv
../rtl/common/clk_gate.v
../rtl/common/clk_mux.v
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
