# ============================================================================
# global_place.tcl : first timing-driven global placement
# ============================================================================

source flow/scripts/flow_procs.tcl
load_stage 6_pdn
check_macros global_place
check_supplies global_place 0

global_placement -timing_driven -density $place_density -random_seed $place_seed

# ============================================================================
# Lane order
# ============================================================================
# The lanes pull alike on the working vector and on each other, so the
# order in which the placer stacks them from the north follows small
# changes of the netlist, and the banks' pull does not set it. The banks
# take that order instead: each lane's bank moves to the bank place of the
# lane's rank by the mean height of its registers, and the cells are placed
# again from the start.
proc lane_heights {} {
    set heights [dict create]
    foreach inst [[block] getInsts] {
        if {![regexp {^u_lane(\d+)[./]} [$inst getName] -> lane]} continue
        if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
        dict lappend heights $lane [lindex [$inst getLocation] 1]
    }
    set means {}
    dict for {lane ys} $heights {
        lappend means [list $lane [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
    }
    return $means
}

set banks [dict create]
foreach inst [macro_instances] {
    if {[regexp {^u_lane(\d+)[./]u_bank[./]u_macro$} [$inst getName] -> lane]} {
        dict set banks $lane $inst
    }
}
set lanes_north_first [lmap entry [lsort -real -decreasing -index 1 [lane_heights]] {lindex $entry 0}]
set places_north_first [lsort -integer -decreasing -index 1 [lmap lane [dict keys $banks] {
    [dict get $banks $lane] getLocation
}]]
if {[llength $lanes_north_first] != [dict size $banks]} {
    flow_fail "global_place: [llength $lanes_north_first] lanes with registers for [dict size $banks] banks"
}
set moved 0
foreach lane $lanes_north_first place $places_north_first {
    set bank [dict get $banks $lane]
    if {[$bank getLocation] ne $place} {
        $bank setPlacementStatus PLACED
        $bank setLocation {*}$place
        $bank setPlacementStatus FIRM
        incr moved
    }
}
puts "global_place: lanes from the north [join $lanes_north_first {, }], $moved banks moved"
if {$moved > 0} {
    global_placement -timing_driven -density $place_density -random_seed $place_seed
    set again [lmap entry [lsort -real -decreasing -index 1 [lane_heights]] {lindex $entry 0}]
    puts "global_place: lanes from the north after the move [join $again {, }]"
}
global_connect

# The scan inputs are open until the chains are stitched, so the constraint
# check waits for that stage.

check_macros global_place
check_supplies global_place 0

save_stage 7_global_place
