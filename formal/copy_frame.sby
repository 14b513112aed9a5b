# Frame-buffer completion proof on the reader and the column slices

[tasks]
prove
induct
case_pass

[options]
prove: mode prove
induct: mode prove
induct: depth 6
case_pass: mode prove
case_pass: depth 6

[engines]
prove: abc pdr
induct: smtbmc yices
case_pass: smtbmc yices

[script]
read_slang --top copy_frame_props fb_xbar.v fb_rdseq.v copy_frame_props.sv
prep -top copy_frame_props

[files]
copy_frame_props.sv
../rtl/top/fb_xbar.v
~case_pass: ../rtl/top/fb_rdseq.v
case_pass: ../tests/cases/copy_pass/fb_rdseq.v
