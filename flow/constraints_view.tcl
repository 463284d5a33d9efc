# ==========================================================================
# constraints_view.tcl  Constraints of the routed block in one mode
# ==========================================================================

set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# The layout leaves scan_en free; each mode holds it as its own file does
set_case_analysis [expr {$::env(FLOW_MODE) eq "shift"}] [get_ports scan_en]

write_sdc -no_timestamp $::env(FLOW_OUTPUT).written.sdc

# The driving cells keep no library name, so that the file serves at
# every corner, as the source constraints do
set source [open $::env(FLOW_OUTPUT).written.sdc]
set target [open $::env(FLOW_OUTPUT).sdc w]
while {[gets $source line] >= 0} {
    if {[string match {set_driving_cell *} $line]} {
        regsub { -library \S+} $line {} line
    }
    puts $target $line
}
close $source
close $target
file delete $::env(FLOW_OUTPUT).written.sdc
