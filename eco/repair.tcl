# ======================================================================
# repair.tcl: timing repair of the patched cones, only on a miss
# ======================================================================

set flow_dir $::env(FLOW_DIR)
source $flow_dir/read_design.tcl
source $flow_dir/settings_back_end.tcl
source $::env(LAYOUT_HOOKS)
source $flow_dir/eco_procs.tcl
set out_dir $::env(OUT_DIR)
set top     $::env(TOP)
set eco_area_per_period 40
set eco_rounds 6

read_routed $::env(PATCHED_DB)
set block [ord::get_db_block]
# The patch cells may take the SLVT flavour and the fractional sizes, which
# the block's flow keeps out of repair. They replace logic that the flow had
# sized over several stages, many of the complex gates that synthesis gave
# them exist only in fractional sizes, and the target check of the final
# netlist holds the SLVT share to its 32% limit.
set_dont_use [lsearch -all -inline -not -regexp $dont_use_cells {^\*(xp\*|_ASAP7_75t_SL)}]
repair_area_weight $eco_area_per_period
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top

# The start layout's cells stay as they are unless a late path
# needs them (below). Repair works on the patch cells and adds buffers.
# The patch's cones may be rebuilt, since only they can change and the
# equivalence check proves the result against the new RTL.
set start_cells [dict create]
foreach line [split [read [open $::env(START_CELLS) r]] \n] {
  if {$line ne ""} {
    dict set start_cells $line 1
  }
}
set patch_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  } else {
    lappend patch_cells $inst
  }
}

# Start logic cells on the late paths may be changed by the repair steps
# that name them, and may then move in legalization. Each one that ends
# resized or moved is an exception of the frozen check.
set freed [dict create]
proc free_late_start_cells {} {
  set count 0
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
      if {[dict exists $::freed $name] || ![dict exists $::start_cells $name]} {
        continue
      }
      set inst [[ord::get_db_block] findInst $name]
      if {[is_flop [$inst getMaster]] || [string match *clk* $name] || [$inst isBlock]} {
        continue
      }
      $inst setDoNotTouch 0
      dict set ::freed $name 1
      incr count
    }
  }
  return $count
}

proc hold_freed {held} {
  dict for {name value} $::freed {
    [[ord::get_db_block] findInst $name] setDoNotTouch $held
  }
}

# Start cells with another threshold flavour or another size
proc start_changes {} {
  set swapped 0
  set sized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name]} {
      continue
    }
    set was [dict get $::first_masters $name]
    set now [[$inst getMaster] getName]
    if {$was eq $now} {
      continue
    } elseif {[footprint $was] eq [footprint $now]} {
      incr swapped
    } else {
      incr sized
    }
  }
  return [list $swapped $sized]
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

write_db  $out_dir/$top.odb
write_def $out_dir/$top.def
extract $out_dir/$top.spef
set summary [list [timing_line "patched"]]
set first_masters [cell_masters]
set first_places [dict create]
set first_status [dict create]
foreach inst [$block getInsts] {
  dict set first_places [$inst getName] [$inst getLocation]
  dict set first_status [$inst getName] [$inst getPlacementStatus]
}

# ----------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------
set round 0
set routed_again [dict create]
# The sessions of each mode and corner decide whether a round is needed.
set missed [expr {$::env(MISSED) > 0}]
while {$missed && [scene_misses any] > 0 && $round < $eco_rounds} {
  incr round
  set before [net_pins footprint]
  global_route -start_incremental
  repair_design

  # Threshold swaps change no footprint and no wire, so each round tries
  # them first. Sizes and buffers follow on the patch's cells, and only then
  # may the start cells of the late paths change, threshold first.
  hold_freed 1
  if {[scene_misses setup] > 0} {
    repair_timing -setup -setup_margin $eco_setup_margin -copy_registers off -sequence vt_swap
    puts "Start cells swapped and sized after threshold swaps: [start_changes]"
  }

  # After the first round the misses are small, and buffering steps then
  # rebuilt hundreds of cells to win a few picoseconds.
  set later [expr {$round > 1 ? {-skip_buffering -skip_last_gasp} : {}}]
  if {[scene_misses setup] > 0} {
    repair_timing -setup -setup_margin $eco_setup_margin -copy_registers off {*}$later
    puts "Start cells swapped and sized after patch repair: [start_changes]"
  }
  if {[scene_misses setup] > 0} {
    puts "Start cells on late paths freed for repair: [free_late_start_cells]"
    hold_freed 0
    repair_timing -setup -setup_margin $eco_setup_margin -copy_registers off -sequence vt_swap
    puts "Start cells swapped and sized after their threshold swaps: [start_changes]"
  }
  if {[scene_misses setup] > 0} {
    repair_timing -setup -setup_margin $eco_setup_margin -copy_registers off -skip_cell_moves {*}$later
    puts "Start cells swapped and sized after sizing: [start_changes]"
  }
  hold_freed 0

  # Hold is repaired only where it misses, so the start's narrow but met
  # ends get no padding.
  if {[scene_misses hold] > 0} {
    repair_timing -hold -hold_margin 0 -setup_margin 0 -copy_registers off
  }

  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![dict exists $freed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement

  # Taps and other fixed start cells keep their status, so that no later
  # repair step can move them.
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setPlacementStatus [dict get $first_status [$inst getName]]
    }
  }

  set touched [route_changed $before $out_dir/drc_round_$round.rpt]
  foreach name $touched {
    dict set routed_again $name 1
  }
  write_db  $out_dir/$top.odb
  write_def $out_dir/$top.def

  extract $out_dir/$top.spef
  lappend summary [timing_line "round $round, [llength $touched] nets routed again"]
}
if {$round == 0} {
  lappend summary "no setup or hold miss in any scene: no repair round"
}

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------
set added   0
set resized 0
set last_masters [cell_masters]
dict for {name master} $last_masters {
  if {![dict exists $first_masters $name]} {
    incr added
  } elseif {[dict get $first_masters $name] ne $master} {
    incr resized
  }
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [$inst getLocation] ne [dict get $first_places $name]} {
    lappend moved [string map {\\ ""} $name]
  }
}
dict for {name place} $first_places {
  if {[dict exists $start_cells $name] && [$block findInst $name] eq "NULL"} {
    lappend moved [string map {\\ ""} $name]
  }
}
set file [open $out_dir/moved_start_cells.txt w]
puts -nonewline $file [join [lsort $moved] \n]
close $file
set file [open $out_dir/repaired_nets.txt w]
puts $file [join [lsort [dict keys $routed_again]] \n]
close $file

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
write_db  $out_dir/$top.odb
write_def $out_dir/$top.def

set violations [router_violations $out_dir/drc_check.rpt]
set antennas   [check_antennas -report_file $out_dir/antenna.rpt]
set file [open $out_dir/repair.txt w]
puts $file "Timing of $top after the patch, on extracted wires"
puts $file [join $summary \n]
puts $file [format "repair rounds       %6d" $round]
puts $file [format "cells added         %6d" $added]
lassign [start_changes] swapped sized
puts $file [format "cells resized       %6d" $resized]
puts $file [format "start cells freed   %6d" [dict size $freed]]
puts $file [format "start cells resized %6d  (%d threshold swaps, %d sizes)" [expr {$swapped + $sized}] $swapped $sized]
puts $file [format "start cells moved   %6d" [llength $moved]]
puts $file [format "nets routed again   %6d" [dict size $routed_again]]
puts $file [format "router violations   %6s" $violations]
puts $file [format "antenna violations  %6s" $antennas]
close $file
puts [read [open $out_dir/repair.txt r]]
report_paths $out_dir
