# ======================================================================
# read_timing.tcl: a layout with one mode's constraints, for reports
# ======================================================================

# Placed wires are estimated; with SPEF set, the extracted ones are read
# and the clocks propagated.
source [file join [file dirname [info script]] read_design.tcl]

read_db $::env(DB)
set routed [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(MODE_SDC)
source $platform_dir/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
