# ============================================================================
# scan_stitch.tcl : scan chains by clock and by location
# ============================================================================

source flow/scripts/flow_procs.tcl
load_stage 7_global_place

# ============================================================================
# Clock of each scan flop
# ============================================================================
# Follows the clock pin back through buffers, inverters and clock gates to
# the block's clock port.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

set flops_by_clock [dict create]
foreach inst [[block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
        flow_fail "scan_stitch: the clock of [$inst getName] reaches no clock port"
    }
    dict lappend flops_by_clock $root $inst
}

# ============================================================================
# Chains for each clock
# ============================================================================
# Every clock gets at least enough chains for the length limit, and the
# remaining scan ports go to the clock with the longest chains. The
# constraints time chain 0 against ring_clk, so that clock has exactly one.
foreach clock [dict keys $flops_by_clock] {
    if {$clock ni $scan_clock_order} {
        flow_fail "scan_stitch: flops on clock $clock, which has no place in the chain order"
    }
}
set chain_ports 0
while {[[block] findBTerm "scan_in\[$chain_ports\]"] ne "NULL"} {
    incr chain_ports
}
set chains_by_clock [dict create]
set chains_used 0
dict for {clock flops} $flops_by_clock {
    set needed [expr {([llength $flops] + $scan_chain_limit - 1) / $scan_chain_limit}]
    dict set chains_by_clock $clock $needed
    incr chains_used $needed
}
if {$chains_used > $chain_ports} {
    flow_fail "scan_stitch: $chains_used chains of at most $scan_chain_limit flops are needed, the block has $chain_ports scan ports"
}
set ring_flops [llength [dict get $flops_by_clock ring_clk]]
if {[dict get $chains_by_clock ring_clk] != 1} {
    flow_fail "scan_stitch: $ring_flops ring_clk flops need more than the one chain that the constraints time"
}
while {$chains_used < $chain_ports} {
    set longest ""
    set longest_length 0
    dict for {clock flops} $flops_by_clock {
        if {$clock eq "ring_clk"} continue
        set length [expr {double([llength $flops]) / [dict get $chains_by_clock $clock]}]
        if {$length > $longest_length} {
            set longest $clock
            set longest_length $length
        }
    }
    if {$longest_length <= 1} break
    dict incr chains_by_clock $longest
    incr chains_used
}

# ============================================================================
# Order by location
# ============================================================================
# Flops are taken in bands of rows, alternating west to east and east to
# west, so that each chain is a compact piece of the snake.
set band_height [to_dbu 10.0]
proc snake_order {flops band_height} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {$y / $band_height}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# First clock gate above a clock pin, or empty for a free branch
proc clock_gate {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            return ""
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# The flops of each clock gate are chained together. A hop from one gate's
# branch to another sees the skew and the derated clock paths of both
# branches, and took most of the hold buffers of run 018.
proc gate_order {flops band_height} {
    set by_gate [dict create]
    foreach inst $flops {
        dict lappend by_gate [clock_gate [$inst findITerm CLK]] $inst
    }
    set ordered {}
    foreach gate [lsort [dict keys $by_gate]] {
        lappend ordered {*}[snake_order [dict get $by_gate $gate] $band_height]
    }
    return $ordered
}

proc is_first_stage {inst} {
    foreach pattern $::sync_first_stage {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# Each synchronizer's second stage follows its first in the chain, so the
# first stage's output still feeds nothing but its second stage.
proc pair_synchronizers {ordered} {
    set by_name [dict create]
    foreach inst $ordered {
        dict set by_name [$inst getName] $inst
    }
    set partner [dict create]
    foreach inst $ordered {
        if {![is_first_stage $inst]} continue
        set second [string map {stage1 stage2} [$inst getName]]
        if {![dict exists $by_name $second]} {
            flow_fail "scan_stitch: [$inst getName] has no second stage on its clock"
        }
        dict set partner [$inst getName] [dict get $by_name $second]
        dict set partner $second {}
    }
    set paired {}
    foreach inst $ordered {
        set name [$inst getName]
        if {![dict exists $partner $name]} {
            lappend paired $inst
        } elseif {[dict get $partner $name] ne {}} {
            lappend paired $inst [dict get $partner $name]
        }
    }
    return $paired
}

# ============================================================================
# Stitching
# ============================================================================
proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[$inst getName]_scan_out"]
        $pin connect $net
    }
    return $net
}

# The order of this stitch stands until the clock tree stage orders the
# chains again and writes the chain record, so it is only reported here.
set record [open $flow_dir/reports/scan_stitch_chains.tsv w]
puts $record "chain\tclock\tposition\tinstance"
set chain 0
set removed_ties 0
foreach clock $scan_clock_order {
    set ordered [pair_synchronizers [gate_order [dict get $flops_by_clock $clock] $band_height]]
    set count [dict get $chains_by_clock $clock]
    set total [llength $ordered]
    set first 0
    for {set part 0} {$part < $count} {incr part} {
        set last [expr {$part == $count - 1 ? $total - 1 : ($part + 1) * $total / $count - 1}]

        # A chain must not end on a synchronizer's first stage, so its second
        # stage joins the same chain.
        if {[is_first_stage [lindex $ordered $last]]} {
            incr last
        }
        set members [lrange $ordered $first $last]
        set first [expr {$last + 1}]
        if {[llength $members] > $scan_chain_limit} {
            flow_fail "scan_stitch: chain $chain has [llength $members] flops, over $scan_chain_limit"
        }

        set scan_in [[block] findBTerm "scan_in\[$chain\]"]
        set scan_out [[block] findBTerm "scan_out\[$chain\]"]
        set in_net [$scan_in getNet]
        if {$in_net eq "NULL"} {
            set in_net [odb::dbNet_create [block] "scan_in\[$chain\]"]
            $scan_in connect $in_net
        }

        set previous $in_net
        set position 0
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst]
            puts $record "$chain\t$clock\t$position\t[$inst getName]"
            incr position
        }

        set tied [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous
        if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
            set loads 0
            set ties {}
            foreach iterm [$tied getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend ties [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {$loads == 0} {
                foreach tie $ties {
                    odb::dbInst_destroy $tie
                    incr removed_ties
                }
                odb::dbNet_destroy $tied
            }
        }
        puts [format "chain %3d  %-9s %5d flops" $chain $clock [llength $members]]
        incr chain
    }
}
close $record
puts "scan_stitch: $chain chains, $removed_ties tie cells of the scan outputs removed"

# Unused scan ports stay tied low, as the RTL leaves them.
if {$chain < $chain_ports} {
    puts "scan_stitch: ports $chain to [expr {$chain_ports - 1}] carry no chain"
}

# ============================================================================
# Placement with the chain nets
# ============================================================================
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed
global_connect

check_constraints scan_stitch
check_macros scan_stitch
check_supplies scan_stitch 0

save_stage 8_scan_stitch
save_def 8_scan_stitch
