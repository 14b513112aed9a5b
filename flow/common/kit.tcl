# ASAP7 kit files

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef

# Threshold flavours, regular first
# SLVT stays out because the specification caps it at 35% of cells and the
# lane meets its clock with RVT and LVT.
set kit_vts {RVT LVT}
set kit_cell_lefs [list \
    $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set kit_cell_gds [list \
    $kit_dir/gds/asap7sc7p5t_28_R_220121a.gds \
    $kit_dir/gds/asap7sc7p5t_28_L_220121a.gds]

# Liberty of one corner
proc kit_liberty {corner} {
    set tag [dict get {slow SS fast FF typical TT} $corner]
    set files {}
    foreach vt $::kit_vts {
        lappend files \
            $::kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            $::kit_lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
            $::kit_lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            $::kit_lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
            $::kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    return $files
}

# Cells kept out of synthesis and repair
# The thin xp and x1p cells crowd pin access. DFFHQx4 and the flops with
# asynchronous controls have no scan twin, scan flops come only from the scan
# swap, and clock gates only from the RTL's wrappers.
set kit_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
    SDF* ICG*
}

# Cell roles
set kit_site asap7sc7p5t
set kit_tap_cell TAPCELL_ASAP7_75t_R
set kit_tie_high {TIEHIx1_ASAP7_75t_R H}
set kit_tie_low {TIELOx1_ASAP7_75t_R L}
set kit_port_buffer BUFx4_ASAP7_75t_R
set kit_hold_buffer BUFx2_ASAP7_75t_R

# Wires and tracks
set kit_rc_file $kit_dir/setRC.tcl
set kit_rcx_rules $kit_dir/rcx_patterns.rules
set kit_tracks $kit_dir/openRoad/make_tracks.tcl

# Fill of every flavour, because a row beside LVT cells needs LVT fill
set kit_fill_cells {}
foreach vt $kit_vts {
    set suffix [dict get {RVT R LVT L SLVT SL} $vt]
    foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend kit_fill_cells ${fill}_ASAP7_75t_$suffix
    }
}
