# ============================================================================
# bank_slack.tcl: setup slack of the crossbar's bank register ends
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow read_timing.tcl]

# ----------------------------------------------------------------------------
# Bank registers
# ----------------------------------------------------------------------------
# The request held beside each bank, its valid bit and the bank's
# arbitration state
set pattern {^u_xbar\.(held_req|bank_req_valid|apb_waited|walk_waited|lane_waiting|lane_last)\[}
set ends {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp $pattern $name] && [$inst findITerm D] ne "NULL"} {
    lappend ends {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
  }
}
if {[llength $ends] == 0} {
  error "no bank register of the crossbar found"
}

# ----------------------------------------------------------------------------
# Worst path to each end
# ----------------------------------------------------------------------------
set paths [find_timing_paths -path_delay max -to $ends -endpoint_path_count 1 -group_path_count 100000]
set file [open $::env(REPORT) w]
puts $file [format "# Setup slack of %d bank register ends, mode %s, period %.0f ps, %s" \
  [llength $ends] $::env(MODE) [get_property [get_clocks core_clk] period] \
  [expr {$routed ? "extracted wires, propagated clocks" : "placed, ideal clocks"}]]
puts $file "# end slack_ps start"
foreach path $paths {
  puts $file [format "%s %.1f %s" \
    [string map {\\ ""} [get_full_name [get_property $path endpoint]]] [get_property $path slack] \
    [string map {\\ ""} [get_full_name [get_property $path startpoint]]]]
}
close $file
puts "bank_slack.tcl: [llength $paths] paths to [llength $ends] ends"
