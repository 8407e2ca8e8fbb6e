# ============================================================================
# setting.tcl : print layout settings by name for make
# ============================================================================

source flow/settings.tcl
set values {}
foreach name $argv {
    lappend values {*}[set $name]
}
puts [join $values " "]
