# ======================================================================
# grant_slack.tcl: setup slack of the ends that a bank's grant reaches
# ======================================================================

source [file join [file dirname [info script]] read_timing.tcl]

# ----------------------------------------------------------------------
# Register groups, by the end's instance name
# ----------------------------------------------------------------------
# The lanes' groups collect every lane. The first rule that matches
# names the group.
set groups {
  u_lane.last_word         {\.u_lane\.last_word}
  u_lane.spent             {\.u_lane\.spent}
  u_lane.tag_state         {\.u_lane\.tag_state}
  u_lane.count             {\.u_lane\.count}
  u_lane.next_word         {\.u_lane\.next_word}
  u_lane.req_word          {\.u_lane\.req_word}
  u_lane.req_valid         {\.u_lane\.req_valid}
  u_xbar.held_req          {^u_xbar\.held_req}
  u_xbar.bank_req_valid    {^u_xbar\.bank_req_valid}
  u_xbar.apb_waited        {^u_xbar\.apb_waited}
  u_xbar.walk_waited       {^u_xbar\.walk_waited}
  u_xbar.lane_waiting      {^u_xbar\.lane_waiting}
  u_xbar.lane_last         {^u_xbar\.lane_last}
  u_intake.map_req_valid   {^u_intake\.map_req_valid}
  u_completion.commit      {^u_completion\.commit_}
}

proc plain_name {object} {
  return [string map {\\ ""} [get_full_name $object]]
}

set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
             -slack_max 500 -sort_by_slack]
set worst [dict create]
foreach path $paths {
  set end [plain_name [get_property $path endpoint]]
  foreach {name rule} $groups {
    if {[regexp $rule $end]} {
      if {![dict exists $worst $name]} {
        dict set worst $name [list [get_property $path slack] $end]
      }
      break
    }
  }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
set file [open $::env(REPORT) w]
puts $file [format "Mode %s, period %.0f ps, worst setup slack %.1f ps" \
  $::env(MODE) [get_property [get_clocks core_clk] period] [worst_slack -max]]
puts $file ""
puts $file [format "%-26s %10s  %s" group "worst ps" endpoint]
foreach {name rule} $groups {
  if {[dict exists $worst $name]} {
    lassign [dict get $worst $name] slack end
    puts $file [format "%-26s %10.1f  %s" $name $slack $end]
  } else {
    puts $file [format "%-26s %10s" $name "> 500"]
  }
}
close $file
puts [read [open $::env(REPORT) r]]
