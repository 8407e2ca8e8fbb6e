# ============================================================================
# abstract.tcl : LEF abstract of the routed block
# ============================================================================

source flow/scripts/flow_procs.tcl
read_libraries
read_db $flow_dir/final.odb

set lef_file $::env(HANDOFF_DIR)/nsv.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# The abstract blocks every layer over the whole die, the keep-out too. The
# chip places its monitor in the keep-out, so the implant layers and the
# keep-out's routing layers are opened there. The block has no cells and no
# signal wires on those layers in that corner.
lassign [keepout_box] keepout_x1 keepout_y1
set die [[block] getDieArea]
set width  [to_microns [$die xMax]]
set height [to_microns [$die yMax]]
set x1 [to_microns $keepout_x1]
set y1 [to_microns $keepout_y1]

set handle [open $lef_file r]
set text [read $handle]
close $handle

set whole [format {RECT  0 0 %g %g ;} $width $height]
set result {}
set layer {}
set obstruction 0
set expected {}
set opened {}
foreach line [split $text \n] {
    if {[string trim $line] eq "OBS"} {
        set obstruction 1
    } elseif {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        set type [[[ord::get_db_tech] findLayer $layer] getType]
        if {$obstruction && ($layer in $keepout_layers || $type eq "IMPLANT")} {
            lappend expected $layer
        }
    } elseif {$obstruction && $layer in $expected && [string trim $line] eq $whole} {
        set indent [string range $line 0 [string first R $line]-1]
        lappend result [format {%sRECT  0 0 %g %g ;} $indent $width $y1]
        lappend result [format {%sRECT  0 %g %g %g ;} $indent $y1 $x1 $height]
        lappend opened $layer
        continue
    }
    lappend result $line
}
if {[llength $opened] == 0 || $opened ne $expected} {
    flow_fail "the keep-out was opened on {$opened} of the abstract's layers {$expected}"
}
puts "keep-out opened in the abstract on [join $opened {, }]"

set handle [open $lef_file w]
puts -nonewline $handle [join $result \n]
close $handle
