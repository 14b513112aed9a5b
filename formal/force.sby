# Force chain proof

[tasks]
prove_port prove_uplink prove_release prove_chains prove_reader prove_gate: prove release14
prove_gate case_gate_unclear: window
reach: release14
case_cfg_short case_up_unreset case_chain_long case_gate_unclear: refute release14
refuted_port refuted_uplink: refute release13

[options]
prove: mode prove
reach: mode cover
reach: depth 400
# Bad inputs are refuted by bounded search. The release 1.3 port's
# counterexample, 198 steps deep, took the proof engine over 600 s.
refute: mode bmc
refute: depth 320
multiclock on
timeout 600

[engines]
prove: abc pdr
reach: smtbmc yices
refute: abc bmc3

[script]
read_verilog -formal force_step.v
prove_port: read_slang --top force_props -D CHECK=1 cells.v clk_gate.v clk_mux.v clk_div2.v rst_sync.v rst_force.v clk_rst.v axil_regs.v fb_rdseq.v force_props.sv
prove_uplink: read_slang --top force_props -D CHECK=2 cells.v clk_gate.v clk_mux.v clk_div2.v rst_sync.v rst_force.v clk_rst.v axil_regs.v fb_rdseq.v force_props.sv
prove_release: read_slang --top force_props -D CHECK=3 cells.v clk_gate.v clk_mux.v clk_div2.v rst_sync.v rst_force.v clk_rst.v axil_regs.v fb_rdseq.v force_props.sv
prove_chains: read_slang --top force_props -D CHECK=4 cells.v clk_gate.v clk_mux.v clk_div2.v rst_sync.v rst_force.v clk_rst.v axil_regs.v fb_rdseq.v force_props.sv
prove_reader: read_slang --top force_props -D CHECK=5 cells.v clk_gate.v clk_mux.v clk_div2.v rst_sync.v rst_force.v clk_rst.v axil_regs.v fb_rdseq.v force_props.sv
prove_gate: read_slang --top force_props -D CHECK=6 -D WINDOW cells.v clk_gate.v clk_mux.v clk_div2.v rst_sync.v rst_force.v clk_rst.v axil_regs.v fb_rdseq.v win_ctrl.v force_props.sv
reach: read_slang --top force_props -D REACH -D CHECK=-1 cells.v clk_gate.v clk_mux.v clk_div2.v rst_sync.v rst_force.v clk_rst.v axil_regs.v fb_rdseq.v force_props.sv
case_cfg_short: read_slang --top force_props -D CHECK=4 cells.v clk_gate.v clk_mux.v clk_div2.v rst_sync.v rst_force.v clk_rst.v axil_regs.v fb_rdseq.v force_props.sv
case_up_unreset: read_slang --top force_props -D CHECK=2 cells.v clk_gate.v clk_mux.v clk_div2.v rst_sync.v rst_force.v clk_rst.v axil_regs.v fb_rdseq.v force_props.sv
case_chain_long: read_slang --top force_props -D CHECK=3 cells.v clk_gate.v clk_mux.v clk_div2.v rst_sync.v rst_force.v clk_rst.v axil_regs.v fb_rdseq.v force_props.sv
case_gate_unclear: read_slang --top force_props -D CHECK=6 -D WINDOW cells.v clk_gate.v clk_mux.v clk_div2.v rst_sync.v rst_force.v clk_rst.v axil_regs.v fb_rdseq.v win_ctrl.v force_props.sv
refuted_port: read_slang --top force_props -D RELEASE_13 -D CHECK=1 cells.v clk_gate.v clk_mux.v clk_div2.v rst_sync.v clk_rst.v axil_regs.v fb_rdseq.v force_props.sv
refuted_uplink: read_slang --top force_props -D RELEASE_13 -D CHECK=2 cells.v clk_gate.v clk_mux.v clk_div2.v rst_sync.v clk_rst.v axil_regs.v fb_rdseq.v force_props.sv
hierarchy -top force_props
flatten
# Cut the read sequencer's load terms for up_valid to free values, so that
# the register keeps its own reset terms and the rest of the sequencer falls
# out of the proof. The gate task keeps the whole sequencer and adds the
# window controller.
~window: cutpoint w:u_rdseq.from_queue w:u_rdseq.from_mid w:u_rdseq.out_free
prep -top force_props

[files]
# The patched copies come from the rtl folders that RELEASE14_RTL and
# RELEASE13_RTL name
cells.v
force_props.sv
release14: $RELEASE14_RTL/common/clk_gate.v
release14: $RELEASE14_RTL/common/clk_mux.v
release14: $RELEASE14_RTL/common/clk_div2.v
release14: $RELEASE14_RTL/common/rst_sync.v
release14: $RELEASE14_RTL/top/axil_regs.v
prove: $RELEASE14_RTL/common/rst_force.v
reach: $RELEASE14_RTL/common/rst_force.v
case_cfg_short: $RELEASE14_RTL/common/rst_force.v
case_up_unreset: $RELEASE14_RTL/common/rst_force.v
case_chain_long: rst_force.v ../tests/cases/force_chain_long/rst_force.v
case_gate_unclear: $RELEASE14_RTL/common/rst_force.v
prove: $RELEASE14_RTL/top/clk_rst.v
reach: $RELEASE14_RTL/top/clk_rst.v
case_cfg_short: clk_rst.v ../tests/cases/force_cfg_short/clk_rst.v
case_up_unreset: $RELEASE14_RTL/top/clk_rst.v
case_chain_long: $RELEASE14_RTL/top/clk_rst.v
case_gate_unclear: $RELEASE14_RTL/top/clk_rst.v
prove: $RELEASE14_RTL/top/fb_rdseq.v
reach: $RELEASE14_RTL/top/fb_rdseq.v
case_cfg_short: $RELEASE14_RTL/top/fb_rdseq.v
case_up_unreset: fb_rdseq.v ../tests/cases/force_up_unreset/fb_rdseq.v
case_chain_long: $RELEASE14_RTL/top/fb_rdseq.v
case_gate_unclear: $RELEASE14_RTL/top/fb_rdseq.v
prove_gate: $RELEASE14_RTL/top/win_ctrl.v
case_gate_unclear: win_ctrl.v ../tests/cases/force_gate_unclear/win_ctrl.v
release13: $RELEASE13_RTL/common/clk_gate.v
release13: $RELEASE13_RTL/common/clk_mux.v
release13: $RELEASE13_RTL/common/clk_div2.v
release13: $RELEASE13_RTL/common/rst_sync.v
release13: $RELEASE13_RTL/top/clk_rst.v
release13: $RELEASE13_RTL/top/axil_regs.v
release13: $RELEASE13_RTL/top/fb_rdseq.v

[file force_step.v]
// One formal step of delay
module force_step (
    input  wire d,
    output reg  q
);

    initial q = 1'b0;

    always @($global_clock)
        q <= d;

endmodule
