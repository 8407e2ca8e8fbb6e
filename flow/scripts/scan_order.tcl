# ============================================================================
# scan_order.tcl : scan chains ordered again along the built clock tree
# ============================================================================
# The clock tree stage sources this once its trees stand and before any
# repair. The stitch after global placement can keep only the flops of one
# clock gate together, since the leaves do not exist yet, and a hop between
# two leaves of one gate sees the skew of both leaf branches. Such hops took
# 449 of the 547 scan hop buffers in run 041.

# ============================================================================
# Netlist walks
# ============================================================================
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

# Clock port and first clock gate above a clock pin. The walk passes
# buffers, inverters and clock gates, and an empty gate names the free
# branch of the port.
proc clock_branch {iterm} {
    set gate ""
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        if {[llength [$net getBTerms]] > 0} {
            return [list [[lindex [$net getBTerms] 0] getName] $gate]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            if {$gate eq ""} {
                set gate [$inst getName]
            }
            set iterm [$inst findITerm CLK]
        } elseif {[is_repeater $inst]} {
            set iterm [$inst findITerm A]
        } else {
            return {}
        }
    }
    return {}
}

# Flop or port that drives a scan input or output through buffers and
# inverters, and the count of inverters
proc scan_source {term} {
    set net [$term getNet]
    set inverters 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0 && [net_driver $net] eq ""} {
            return [list port [[lindex [$net getBTerms] 0] getName] $inverters]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        if {[is_scan_flop $inst]} {
            return [list flop $inst $inverters]
        }
        if {![is_repeater $inst]} {
            return {}
        }
        if {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} {
            incr inverters
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

proc location {inst} {
    return [$inst getLocation]
}

proc term_location {term} {
    if {[string match *dbITerm* $term]} {
        return [location [$term getInst]]
    }
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
    lassign $first x1 y1
    lassign $second x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# ============================================================================
# Scan flops by clock branch
# ============================================================================
set scan_flops {}
set branch_of [dict create]
set leaf_of [dict create]
foreach inst [[block] getInsts] {
    if {![is_scan_flop $inst]} continue
    set clock_pin [$inst findITerm CLK]
    set branch [clock_branch $clock_pin]
    if {$branch eq ""} {
        flow_fail "scan_order: the clock of [$inst getName] reaches no clock port"
    }
    lappend scan_flops $inst
    dict set branch_of $inst $branch
    dict set leaf_of $inst [[$clock_pin getNet] getName]
}

# Same leaf net, other leaf of the same clock gate, or another gate
proc hop_relation {first second} {
    if {[dict get $::leaf_of $first] eq [dict get $::leaf_of $second]} {
        return 0
    }
    if {[dict get $::branch_of $first] eq [dict get $::branch_of $second]} {
        return 1
    }
    return 2
}

proc hop_summary {hops} {
    set counts [dict create 0 0 1 0 2 0]
    set length 0
    foreach hop $hops {
        lassign $hop first second
        dict incr counts [hop_relation $first $second]
        incr length [distance [location $first] [location $second]]
    }
    return [format "%5d in one leaf, %5d between leaves of one gate, %4d between gates, %8.0f um" \
                [dict get $counts 0] [dict get $counts 1] [dict get $counts 2] [to_microns $length]]
}

# ============================================================================
# Chains as stitched
# ============================================================================
# Each chain keeps its scan ports with their port buffers, which are
# dont_touch, and its clock.
proc check_link {source owner} {
    if {$source eq ""} {
        flow_fail "scan_order: $owner is fed by no flop and no scan port"
    }
    if {[lindex $source 2] % 2} {
        flow_fail "scan_order: $owner is fed through an odd count of inverters"
    }
}

set hops_before {}
set head_flop [dict create]
foreach inst $scan_flops {
    set source [scan_source [$inst findITerm SI]]
    check_link $source "the scan input of [$inst getName]"
    lassign $source kind driver
    if {$kind eq "flop"} {
        lappend hops_before [list $driver $inst]
    } elseif {[regexp {^scan_in\[([0-9]+)\]$} $driver -> chain]} {
        dict set head_flop $chain $inst
    } else {
        flow_fail "scan_order: the scan input of [$inst getName] comes from port $driver"
    }
}
if {[llength $hops_before] + [dict size $head_flop] != [llength $scan_flops]} {
    flow_fail "scan_order: [llength $scan_flops] scan flops, but [llength $hops_before] hops and [dict size $head_flop] chain heads"
}
puts "scan_order: before [hop_summary $hops_before]"

# The net behind the scan input's port buffer, and the input of the scan
# output's port buffer
proc port_head {bterm} {
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [$inst isDoNotTouch] && [is_repeater $inst]} {
            return [[output_iterm $inst] getNet]
        }
    }
    return $net
}

proc port_tail {bterm} {
    set tail $bterm
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![$inst isDoNotTouch] || ![is_repeater $inst]} break
        set tail [$inst findITerm A]
        set net [$tail getNet]
    }
    return $tail
}

set chains_of_clock [dict create]
set chain_ends [dict create]
foreach chain [lsort -integer [dict keys $head_flop]] {
    set scan_in [[block] findBTerm "scan_in\[$chain\]"]
    set scan_out [[block] findBTerm "scan_out\[$chain\]"]
    if {$scan_out eq "NULL"} {
        flow_fail "scan_order: chain $chain has no scan_out\[$chain\]"
    }
    set tail [port_tail $scan_out]
    check_link [scan_source $tail] "scan_out\[$chain\]"
    dict set chain_ends $chain [list [port_head $scan_in] $tail]
    dict lappend chains_of_clock [lindex [dict get $branch_of [dict get $head_flop $chain]] 0] $chain
}

# ============================================================================
# Old hops off
# ============================================================================
# Buffers and inverters that repair put on the old hops drive nothing once
# the scan inputs and chain ends are taken off. Those beside the driver of
# their input kept a scan load off an output that setup needed, and stay
# for the new hops; the others are removed. The port buffers are
# dont_touch, which also locks their pins, so the mark is lifted while the
# input of a scan output's buffer moves.
proc reconnect_tail {tail net} {
    set owner [expr {[string match *dbITerm* $tail] ? [$tail getInst] : ""}]
    set locked [expr {$owner ne "" && [$owner isDoNotTouch]}]
    if {$locked} {
        $owner setDoNotTouch 0
    }
    if {[$tail getNet] ne "NULL"} {
        $tail disconnect
    }
    if {$net ne ""} {
        $tail connect $net
    }
    if {$locked} {
        $owner setDoNotTouch 1
    }
}

proc net_has_loads {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return 1
        }
    }
    return 0
}

set emptied {}
foreach inst $scan_flops {
    set iterm [$inst findITerm SI]
    lappend emptied [$iterm getNet]
    $iterm disconnect
}
dict for {chain ends} $chain_ends {
    set tail [lindex $ends 1]
    lappend emptied [$tail getNet]
    reconnect_tail $tail ""
}

# Removes the repeaters that drive nothing, from the given nets upwards,
# and keeps those beside their input's driver when asked to. Returns the
# count removed and the output nets of the repeaters kept.
proc remove_unloaded {nets keep_beside} {
    set removed 0
    set kept {}
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL" || [net_has_loads $net]} continue
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {[$inst isDoNotTouch] || ![is_repeater $inst]} continue
        set input [[$inst findITerm A] getNet]
        set source [net_driver $input]
        if {$keep_beside && $source ne ""
            && [distance [location $inst] [location [$source getInst]]] <= [to_dbu $::scan_hop_reach]} {
            lappend kept $net
            continue
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        lappend nets $input
        incr removed
    }
    return [list $removed $kept]
}

lassign [remove_unloaded $emptied 1] removed_repeaters kept_nets

# ============================================================================
# Order along the tree
# ============================================================================
# A walk from each clock port takes the flops of a net before the
# branches below it, and at each step the branch or flop nearest to the
# last flop taken. Every leaf is thus one run of the chain, and the leaves
# of one parent buffer follow each other.
proc nearest {items cursor} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
        set here [distance [location [lindex $item 0]] $cursor]
        if {$best_distance < 0 || $here < $best_distance} {
            set best $index
            set best_distance $here
        }
        incr index
    }
    return $best
}

proc walk_tree {net} {
    if {[dict exists $::walked [$net getId]]} return
    dict set ::walked [$net getId] 1
    set flops {}
    set branches {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master_name [[$inst getMaster] getName]
        if {[is_scan_flop $inst] && $pin eq "CLK"} {
            lappend flops [list $inst]
        } elseif {[is_repeater $inst] || ([string match ICG* $master_name] && $pin eq "CLK")} {
            set output [output_iterm $inst]
            if {$output ne "" && [$output getNet] ne "NULL"} {
                lappend branches [list $inst [$output getNet]]
            }
        }
    }
    while {[llength $flops] > 0} {
        set index [nearest $flops $::cursor]
        set inst [lindex $flops $index 0]
        set flops [lreplace $flops $index $index]
        lappend ::tree_order $inst
        set ::cursor [location $inst]
    }
    while {[llength $branches] > 0} {
        set index [nearest $branches $::cursor]
        set branch [lindex $branches $index]
        set branches [lreplace $branches $index $index]
        walk_tree [lindex $branch 1]
    }
}

proc is_first_stage {inst} {
    foreach pattern $::sync_first_stage {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# Each synchronizer's second stage follows its first, so the first stage's
# output still feeds nothing but its second stage.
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
            flow_fail "scan_order: [$inst getName] has no second stage on its clock"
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
# Hop nets
# ============================================================================
# A scan input joins a net that carries the previous flop's value, directly
# or through buffers and pairs of inverters: a kept repeater of an old hop
# within reach, else the net whose driver lies nearest. Where that driver
# is still far, the wire would load a functional output, which setup
# repair after the tree recovered only in part, so a buffer of its own
# beside the driver takes the hop.
proc value_nets {inst} {
    set found {}
    set pending [list [list [[$inst findITerm QN] getNet] 0]]
    while {[llength $pending] > 0 && [llength $found] < 64} {
        lassign [lindex $pending 0] net inverted
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        if {!$inverted} {
            lappend found $net
        }
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isOutputSignal] || ![is_repeater $load] || [$load isDoNotTouch]} continue
            set flip [regexp {^(INV|CKINV)} [[$load getMaster] getName]]
            lappend pending [list [[output_iterm $load] getNet] [expr {$inverted ^ $flip}]]
        }
    }
    return $found
}

set hop_buffers 0
proc hop_net {source sink} {
    global scan_hop_buffer scan_hop_reach hop_buffers
    set target [term_location $sink]
    set reach [to_dbu $scan_hop_reach]
    set best ""
    set best_score {}
    foreach net [value_nets $source] {
        set here [distance [location [[net_driver $net] getInst]] $target]
        set score [list [expr {$here <= $reach && ![net_has_loads $net] ? 0 : 1}] $here]
        if {$best eq "" || [lindex $score 0] < [lindex $best_score 0] ||
            ([lindex $score 0] == [lindex $best_score 0] && $here < [lindex $best_score 1])} {
            set best $net
            set best_score $score
        }
    }
    if {[lindex $best_score 1] <= $reach} {
        return $best
    }
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $scan_hop_buffer] scan_hop_buffer_$hop_buffers]
    set output [odb::dbNet_create [block] scan_hop_net_$hop_buffers]
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[location [[net_driver $best] getInst]]
    $buffer setPlacementStatus PLACED
    incr hop_buffers
    return $output
}

# ============================================================================
# Chains
# ============================================================================
# Each clock keeps its chains and scan ports. A chain is cut at the
# boundary between leaves, or better between gates, that lies nearest to
# an even share within scan_cut_window flops, so that a cut takes the
# place of a hop between leaves.
file mkdir $flow_dir
set record [open $flow_dir/scan_chains.tsv w]
puts $record "chain\tclock\tposition\tinstance"
set hops_after {}
set ordered_flops 0
foreach clock $scan_clock_order {
    if {![dict exists $chains_of_clock $clock]} continue
    set port [[block] findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        flow_fail "scan_order: no clock net at port $clock"
    }
    set walked [dict create]
    set tree_order {}
    set cursor [term_location $port]
    walk_tree [$port getNet]
    set ordered [pair_synchronizers $tree_order]

    set clock_flops 0
    foreach inst $scan_flops {
        if {[lindex [dict get $branch_of $inst] 0] eq $clock} {
            incr clock_flops
        }
    }
    if {[llength $ordered] != $clock_flops} {
        flow_fail "scan_order: the walk of $clock reached [llength $ordered] of its $clock_flops scan flops"
    }
    incr ordered_flops $clock_flops

    set chains [dict get $chains_of_clock $clock]
    set count [llength $chains]
    set total [llength $ordered]
    set cuts {0}
    for {set part 1} {$part < $count} {incr part} {
        set even [expr {$part * $total / $count}]
        set best -1
        set best_score {}
        for {set cut [expr {$even - $scan_cut_window}]} {$cut <= $even + $scan_cut_window} {incr cut} {
            if {$cut <= [lindex $cuts end] || $cut >= $total} continue
            if {[is_first_stage [lindex $ordered [expr {$cut - 1}]]]} continue
            set score [list [hop_relation [lindex $ordered [expr {$cut - 1}]] [lindex $ordered $cut]] \
                           [expr {-abs($cut - $even)}]]
            if {$best < 0 || [lindex $score 0] > [lindex $best_score 0] ||
                ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] > [lindex $best_score 1])} {
                set best $cut
                set best_score $score
            }
        }
        if {$best < 0} {
            flow_fail "scan_order: no cut for part $part of $clock near flop $even"
        }
        lappend cuts $best
    }
    lappend cuts $total

    for {set part 0} {$part < $count} {incr part} {
        set chain [lindex $chains $part]
        set members [lrange $ordered [lindex $cuts $part] [expr {[lindex $cuts [expr {$part + 1}]] - 1}]]
        if {[llength $members] > $scan_chain_limit} {
            flow_fail "scan_order: chain $chain has [llength $members] flops, over $scan_chain_limit"
        }
        if {[is_first_stage [lindex $members end]]} {
            flow_fail "scan_order: chain $chain ends on the first stage [[lindex $members end] getName]"
        }
        lassign [dict get $chain_ends $chain] head tail
        set position 0
        set last ""
        foreach inst $members {
            set sink [$inst findITerm SI]
            if {$last eq ""} {
                $sink connect $head
            } else {
                $sink connect [hop_net $last $sink]
                lappend hops_after [list $last $inst]
            }
            set last $inst
            puts $record "$chain\t$clock\t$position\t[$inst getName]"
            incr position
        }
        reconnect_tail $tail [hop_net $last $tail]
        puts [format "scan_order: chain %3d  %-9s %5d flops" $chain $clock [llength $members]]
    }
}
close $record
if {$ordered_flops != [llength $scan_flops]} {
    flow_fail "scan_order: [llength $scan_flops] scan flops, of which $ordered_flops lie on a chained clock"
}
set unused [lindex [remove_unloaded $kept_nets 0] 0]
puts "scan_order: after  [hop_summary $hops_after]"
puts "scan_order: of the old hops' repeaters $removed_repeaters removed, [expr {[llength $kept_nets] - $unused}] taken\
      by new hops and $unused more removed unused"
puts "scan_order: $hop_buffers hops longer than $scan_hop_reach um buffered beside their driver"
