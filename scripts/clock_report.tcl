# ============================================================================
# clock_report.tcl : insertion delay and skew of each clock tree
# ============================================================================
# This is a report with no limit of its own, and no figure in it stops a stage.

# Latency of each rising-edge clock pin, midway between its early and late
# arrival, for every clock at every corner. Registers and SRAM pins are
# counted apart, and the timer's own skew report follows.
proc clock_pin_latency {pin clock scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    set pattern "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)"
    if {![regexp $pattern $text -> early late]} {
        return {}
    }
    return [list $early $late]
}

proc latency_summary {values} {
    set count [llength $values]
    if {$count == 0} {
        return [format "%7d %9s %9s %9s %9s" 0 - - - -]
    }
    set sorted [lsort -real $values]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
    return [format "%7d %9.1f %9.1f %9.1f %9.1f" $count $low $mean $high [expr {$high - $low}]]
}

proc write_clock_report {path} {
    set output [open $path w]
    puts $output [format "%-9s %-6s %-9s %7s %9s %9s %9s %9s" \
                      clock corner sinks count "min ps" "mean ps" "max ps" "spread ps"]
    set scenes [lmap scene [sta::scenes] {$scene name}]
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set macros [$inst getName] 1
        }
    }
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
        foreach scene $scenes {
            set registers {}
            set srams {}
            foreach pin $pins {
                set arrival [clock_pin_latency [get_full_name $pin] $clock $scene]
                if {$arrival eq ""} continue
                set latency [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
                if {[dict exists $macros [get_full_name [get_property $pin instance]]]} {
                    lappend srams $latency
                } else {
                    lappend registers $latency
                }
            }
            puts $output [format "%-9s %-6s %-9s %s" $clock $scene registers [latency_summary $registers]]
            puts $output [format "%-9s %-6s %-9s %s" $clock $scene srams [latency_summary $srams]]
        }
    }
    puts $output ""
    foreach scene $scenes {
        puts $output "Skew between joined registers, $scene"
        with_output_to_variable text {report_clock_skew -scenes $scene -digits 1}
        puts $output $text
    }
    close $output
    puts [exec cat $path]
}
