# Reader slot table proof

[tasks]
prove
bare
induct
reach
case_pass

[options]
prove: mode prove
bare: mode prove
induct: mode prove
induct: depth 8
reach: mode cover
reach: depth 120
case_pass: mode bmc
case_pass: depth 80

[engines]
prove: abc pdr
bare: abc pdr
induct: smtbmc yices
reach: smtbmc yices
case_pass: smtbmc yices

[script]
~bare: read_slang --top copy_slots_props fb_rdseq.v copy_slots_props.sv
bare: read_slang --top copy_slots_props -D BARE fb_rdseq.v copy_slots_props.sv
prep -top copy_slots_props

[files]
copy_slots_props.sv
~case_pass: ../rtl/top/fb_rdseq.v
case_pass: ../tests/cases/copy_pass/fb_rdseq.v
