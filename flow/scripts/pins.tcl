# ============================================================================
# pins.tcl : block pins at the places of the committed pin table
# ============================================================================
# The chip holds the pins of release 1.2, so every signal pin is placed with
# the layer and shape that the pin table gives, generated from that
# release's routed layout. The supply pins are the power grid's own.

source flow/scripts/flow_procs.tcl
load_stage 3_macros

# ============================================================================
# Pin table
# ============================================================================
set table [open $pin_table]
set placed 0
set ports [dict create]
foreach bterm [[block] getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        dict set ports [$bterm getName] 0
    }
}
while {[gets $table line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "die"} {
        set die [[block] getDieArea]
        if {[lrange $fields 1 4] ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
            flow_fail "pins: the die differs from the pin table's [lrange $fields 1 4]"
        }
        continue
    }
    lassign $fields kind name direction use edge rank layer x1 y1 x2 y2
    if {$kind ne "pin" || $x2 eq ""} {
        flow_fail "pins: line not understood in $pin_table: $line"
    }
    if {$use ne "SIGNAL"} continue
    if {![dict exists $ports $name]} {
        flow_fail "pins: the pin table names $name, which the netlist lacks"
    }
    place_pin -pin_name $name -layer $layer \
        -location [list [to_microns [expr {($x1 + $x2) / 2}]] [to_microns [expr {($y1 + $y2) / 2}]]] \
        -pin_size [list [to_microns [expr {$x2 - $x1}]] [to_microns [expr {$y2 - $y1}]]]
    dict incr ports $name
    incr placed
}
close $table

# Every port exactly once
dict for {name count} $ports {
    if {$count != 1} {
        flow_fail "pins: port $name is placed $count times by the pin table"
    }
}
puts "pins: $placed signal pins placed from $pin_table"

save_stage 4_pins
