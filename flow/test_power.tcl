# ======================================================================
# test_power.tcl: power and static drop of one activity
# ======================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/read_design.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Port drivers and loads alone: no clock is defined, so that the clock
# pins take the activity's toggles as every other pin does.
read_def $::env(DEF)
read_sdc $::env(PORT_SDC)
read_spef $::env(SPEF)

# ----------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------
# A simulator's list gives every net of the design one density (toggles
# a nanosecond) and duty, set on all pins of the net. The workload's file
# from sign-off sets its pins itself.
proc read_activity_list {path} {
  set nets [dict create]
  foreach net [get_nets *] {
    dict set nets [string map {\\ {}} [get_full_name $net]] $net
  }
  set ports [dict create]
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] $port
  }

  set matched 0
  set listed 0
  set file [open $path r]
  while {[gets $file line] >= 0} {
    if {[lindex $line 0] ne "net"} continue
    lassign $line - name density duty
    incr listed
    if {[dict exists $ports $name]} {
      set_power_activity -input_ports [dict get $ports $name] -density $density -duty $duty
      set ::port_density($name) $density
    }
    if {[dict exists $nets $name]} {
      set pins [get_pins -quiet -of_objects [dict get $nets $name]]
      if {[llength $pins] > 0} {
        set_power_activity -pins $pins -density $density -duty $duty
      }
      incr matched
    }
  }
  close $file
  puts "activity: $matched of $listed listed nets found among [dict size $nets] nets"
}

set_cmd_units -time ns
set activity $::env(ACTIVITY)
if {[file extension $activity] eq ".tcl"} {
  namespace eval ::so {}
  source $activity
  foreach port [get_ports *] {
    set ::port_density([get_full_name $port]) [lindex [get_property $port activity] 0]
  }
} else {
  read_activity_list $activity
}

# The test clocks must toggle in the activity, or the power would rest on
# defaults for every register.
foreach clock $::env(CLOCK_PORTS) {
  if {![info exists ::port_density($clock)] || $::port_density($clock) <= 0} {
    error "test_power.tcl: no activity on clock port $clock in $activity"
  }
}

# Pins left to propagated or default activity
set pin_count 0
array set origins {}
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
  incr pin_count
  incr origins([lindex [get_property $pin activity] 2])
}
set annotated [expr {[info exists origins(user)] ? $origins(user) : 0}]
set annotated_pct [expr {100.0 * $annotated / $pin_count}]
puts [format "activity: %d of %d pins annotated (%.2f%%)" $annotated $pin_count $annotated_pct]
foreach origin [lsort [array names origins]] {
  puts [format "activity: %-12s %7d pins" $origin $origins($origin)]
}
if {$annotated_pct < $::env(MIN_ANNOTATED_PCT)} {
  error "test_power.tcl: only [format %.2f $annotated_pct]% of pins annotated, at least $::env(MIN_ANNOTATED_PCT)% needed"
}

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------
report_power > $out_dir/power.rpt
report_power -instances [get_cells -filter "ref_name =~ fake*"] > $out_dir/macros.rpt

# Totals first, then sequential, combinational, clock, macro and pad,
# each as internal, switching, leakage and total. With no clock defined
# the clock network counts as sequential and combinational.
set groups {total sequential combinational clock macro pad}
set figures [sta::design_power [sta::cmd_scene]]
set summary [open $out_dir/summary.txt w]
puts $summary "case          $::env(CASE)"
puts $summary "period_ns     $::env(PERIOD_NS)"
puts $summary "activity      $activity"
puts $summary [format "annotated_pct %.2f" $annotated_pct]
set offset 0
foreach group $groups {
  lassign [lrange $figures $offset [expr {$offset + 3}]] internal switching leakage total
  incr offset 4
  if {$group eq "total"} {
    puts $summary [format "internal_mw   %.4f" [expr {1000 * $internal}]]
    puts $summary [format "switching_mw  %.4f" [expr {1000 * $switching}]]
    puts $summary [format "leakage_mw    %.4f" [expr {1000 * $leakage}]]
    puts $summary [format "total_mw      %.4f" [expr {1000 * $total}]]
  } elseif {$group ni {clock pad}} {
    puts $summary [format "%-13s %.4f" ${group}_mw [expr {1000 * $total}]]
  }
}
close $summary

# ----------------------------------------------------------------------
# Grid resistance
# ----------------------------------------------------------------------
# The technology LEF carries no resistance. The kit's RC table gives it
# per micron for the signal layers and per cut for the vias; a metal is
# set per square at its width. M8, M9 and the pad layer have no entry and
# take M7's sheet resistance, and V9 takes V8's cut.
set tech [ord::get_db_tech]
set layer_ohms [dict create]
rename set_layer_rc set_layer_rc_of_estimate
proc set_layer_rc {args} {
  array set option $args
  if {[info exists option(-resistance)] && [info exists option(-layer)]} {
    set layer [$::tech findLayer $option(-layer)]
    dict set ::layer_ohms $option(-layer) [expr {1000.0 * $option(-resistance) * [$layer getWidth] \
      / [$::tech getDbUnitsPerMicron]}]
  } elseif {[info exists option(-resistance)] && [info exists option(-via)]} {
    dict set ::layer_ohms $option(-via) [expr {1000.0 * $option(-resistance)}]
  }
}
proc set_wire_rc {args} {}
source $platform_dir/setRC.tcl
rename set_layer_rc {}
rename set_wire_rc {}
rename set_layer_rc_of_estimate set_layer_rc

set last_metal ""
set last_cut ""
foreach layer [$tech getLayers] {
  set name [$layer getName]
  set type [$layer getType]
  if {$type ni {ROUTING CUT}} continue
  if {[dict exists $layer_ohms $name]} {
    set ohms [dict get $layer_ohms $name]
  } elseif {$type eq "ROUTING" && $last_metal ne ""} {
    set ohms $last_metal
  } elseif {$type eq "CUT" && $last_cut ne ""} {
    set ohms $last_cut
  } else {
    continue
  }
  $layer setResistance $ohms
  if {$type eq "ROUTING"} { set last_metal $ohms } else { set last_cut $ohms }
  puts [format "grid: %-4s %7.3f ohm%s" $name $ohms [expr {$type eq "ROUTING" ? " a square" : " a cut"}]]
}

# ----------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------
# The bumps are ideal sources on the M9 straps, one strap-wide square at
# each feed point of the configuration. The solver feeds a net through
# its pins, so the net's own pin shapes become plain wires and the feed
# points become its only pin.
set block [ord::get_db_block]
set microns [$tech getDbUnitsPerMicron]
set half [expr {round($m9_strap_width * $microns / 2)}]
set supply_volts $::env(SUPPLY_VOLTS)

foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$net getName] -voltage $supply_volts }
  if {[$net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
}

set feeds [dict create]
set file [open $::env(SOURCES) r]
while {[gets $file line] >= 0} {
  if {[llength $line] != 4 || [string index $line 0] eq "#"} continue
  lassign $line net_name layer_name x y
  dict lappend feeds $net_name [list $layer_name [expr {round($x * $microns)}] [expr {round($y * $microns)}]]
}
close $file

foreach net_name {VDD VSS} {
  if {![dict exists $feeds $net_name]} {
    error "test_power.tcl: no feed points of $net_name in $::env(SOURCES)"
  }
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ${net_name}_bumps]
  }
  set pin [odb::dbBPin_create $port]
  foreach feed [dict get $feeds $net_name] {
    lassign $feed layer_name x y
    odb::dbBox_create $pin [$tech findLayer $layer_name] [expr {$x - $half}] [expr {$y - $half}] \
      [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM
  puts "grid: $net_name fed at [llength [dict get $feeds $net_name]] points"

  analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv
}
