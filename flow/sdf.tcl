# ======================================================================
# sdf.tcl: delays of the routed block at one corner
# ======================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/read_design.tcl
set corner [lindex $corners 0]

# With several corners loaded the fast file takes slow delays, so a
# session writes exactly one.
if {[llength $corners] != 1} {
  error "sdf.tcl writes one corner a session, not: $corners"
}

read_db $::env(DB)

# Port drivers and loads only. No clock or case analysis is set, so every
# arc is timed with the slews that its own drivers give, whatever the mode.
read_sdc [file join $constraints_dir environment.sdc]

read_spef $::env(SPEF)

# ----------------------------------------------------------------------
# Delays and timing checks
# ----------------------------------------------------------------------
write_sdf -digits 4 -no_timestamp -compute_unused_arcs $::env(SDF)
puts "sdf $corner $::env(SDF) from $::env(SPEF)"
