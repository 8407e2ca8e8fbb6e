# ============================================================================
# leakage.tcl : leakage power of the routed block at the slow corner
# ============================================================================
# Leakage needs no activity, so the slow views alone give it. The SRAM
# macros have typical views only, so their share is an estimate.

source flow/settings.tcl
set record_dir $::env(RECORD_DIR)
file mkdir $record_dir
set_thread_count 2

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach library $slow_libraries {
    read_liberty $library
}
read_def $flow_dir/final.def
set clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Leakage by group, from the power report's leakage column
set report $record_dir/power_ss.rpt
report_power -digits 6 > $report
set in [open $report]
set out [open $record_dir/leakage_ss.tsv w]
puts $out "group\tleakage_mw"
set found 0
while {[gets $in line] >= 0} {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
        puts $out [format "%s\t%.4f" [string tolower $group] [expr {$leakage * 1e3}]]
        if {$group eq "Total"} {
            puts [format "leakage at SS: %.4f mW" [expr {$leakage * 1e3}]]
            set found 1
        }
    }
}
close $in
close $out
if {!$found} {
    puts "leakage: no total in $report"
    exit 1
}
