# ============================================================================
# repair.tcl : electrical and setup repair on the placement
# ============================================================================

source flow/scripts/flow_procs.tcl
load_stage 8_scan_stitch

# Sign-off wants a buffer between every switching port and the logic behind
# it. Clock inputs are left to the tree.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# Timing repair removes buffers that it finds slow, and took the buffer of
# load_tvalid once (sign-off port_buffers, run 025), so the port buffers
# are kept as they are.
set port_buffers {}
foreach term [[block] getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pins [$net getITerms]
    if {[llength $pins] != 1} continue
    set inst [[lindex $pins 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend port_buffers [$inst getName]
    }
}
set_dont_touch [get_cells $port_buffers]
puts "port buffers kept: [llength $port_buffers]"

# One tie cell for each load
set tie_pins {}
foreach inst [[block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^TIE(LO|HI)} $master_name -> level]} {
        dict set tie_pins $master_name/[expr {$level eq "LO" ? "L" : "H"}] 1
    }
}
foreach lib_pin [dict keys $tie_pins] {
    repair_tie_fanout [get_lib_pins */$lib_pin]
}

repair_timing -setup -setup_margin $setup_margin

# ============================================================================
# Spare cells
# ============================================================================
# Groups of gates on a grid over the core, for metal-only changes. Every
# input of a group is tied low by a tie cell of its own. Gates and ties are
# dont_touch. The flops are left free, because the tree builder stops at a
# dont_touch flop, and they hang on clk so that the tree takes them in.
set core [[block] getCoreArea]
set halo [to_dbu $macro_halo]
lassign [keepout_box] keepout_x1 keepout_y1
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
set clock_net [[block] findNet clk]

proc blocked {x y halo keepout_x1 keepout_y1} {
    if {$x >= $keepout_x1 - $halo && $y >= $keepout_y1 - $halo} {
        return 1
    }
    foreach inst [macro_instances] {
        set box [$inst getBBox]
        if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo &&
            $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
            return 1
        }
    }
    return 0
}

set groups 0
set spare_cells 0
for {set column 0} {$column < $spare_columns} {incr column} {
    for {set row 0} {$row < $spare_rows} {incr row} {
        set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $spare_columns)}]
        set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $spare_rows)}]
        if {[blocked $x $y $halo $keepout_x1 $keepout_y1]} continue

        set masters $spare_group
        if {$groups % $spare_flop_every == 0} {
            lappend masters $spare_flop
        }
        set tie [odb::dbInst_create [block] $tie_master ${spare_prefix}tie_$groups]
        set tie_net [odb::dbNet_create [block] ${spare_prefix}low_$groups]
        [$tie findITerm L] connect $tie_net
        set members [list $tie]
        set index 0
        foreach master_name $masters {
            set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master_name] \
                          ${spare_prefix}${groups}_$index]
            foreach mterm [[$inst getMaster] getMTerms] {
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
                    [$inst findITerm CLK] connect $clock_net
                } else {
                    [$inst findITerm [$mterm getName]] connect $tie_net
                }
            }
            lappend members $inst
            incr index
        }
        foreach inst $members {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            if {[$inst getMaster] ne [[ord::get_db] findMaster $spare_flop]} {
                set_dont_touch [get_cells [$inst getName]]
            }
            incr spare_cells
        }
        set_dont_touch [get_nets [$tie_net getName]]
        incr groups
    }
}
puts "repair: $spare_cells spare cells in $groups groups"
global_connect

check_supplies repair 0
save_stage 9_repair
