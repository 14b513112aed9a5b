# Top supply pins

# Make the supply pins from the top metal's straps
# The top's database has no supply ports, because its grid is fed from the
# bumps. The integrator joins the grid at the top metal's straps only, so
# these become the VDD and VSS pins, and the lower layers stay inside.
set block [ord::get_db_block]
set supply_layer ""
foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $layer} { set supply_layer $layer }
            }
        }
    }
}
if {$supply_layer eq ""} { error "handoff: no strap of VDD or VSS found" }

foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {[llength [$net getBTerms]] > 0} { error "handoff: $name has a port already" }
    set term [odb::dbBTerm_create $net $name]
    $term setSigType [$net getSigType]
    $term setIoType INOUT
    set pin [odb::dbBPin_create $term]
    set straps 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $supply_layer} continue
            odb::dbBox_create $pin $supply_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            incr straps
        }
    }
    $pin setPlacementStatus FIRM
    if {$straps == 0} { error "handoff: $name has no strap on [$supply_layer getName]" }
    puts "handoff: $name pin of $straps straps on [$supply_layer getName]"
}
