# ======================================================================
# metal.tcl: metal-only fix on the finished start database
# ======================================================================

set flow_dir $::env(FLOW_DIR)
source $flow_dir/read_design.tcl
source $flow_dir/settings_back_end.tcl
source $::env(LAYOUT_HOOKS)
source $flow_dir/eco_procs.tcl
set out_dir $::env(OUT_DIR)
set top     $::env(TOP)

read_db $::env(START_DB)
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
source $::env(PLAN)

set insts [dict create]
foreach inst [$block getInsts] {
  dict set insts [plain_name $inst] $inst
}

proc find_inst {name} {
  if {![dict exists $::insts $name]} {
    error "plan names the instance $name, which the database lacks"
  }
  return [dict get $::insts $name]
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "plan names the net $name, which the database lacks"
  }
  return $net
}

# ----------------------------------------------------------------------
# Base layers before the fix
# ----------------------------------------------------------------------
proc base_layers {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

set start_cells [base_layers]
set before [net_pins footprint]
global_route -start_incremental

# ----------------------------------------------------------------------
# Pin moves
# ----------------------------------------------------------------------
# Each move names the net it leaves, so a plan made for another netlist
# stops here.
set reconnected [dict create]
foreach move $metal_moves {
  lassign $move cell_name pin from_name to_name
  set iterm [[find_inst $cell_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$cell_name has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $from_name} {
    error "$cell_name/$pin is not on $from_name"
  }
  # The revision nets are kept through synthesis and layout, so their
  # dont_touch flag is lifted for the move alone.
  set to_net [find_net $to_name]
  set kept [list [$net isDoNotTouch] [$to_net isDoNotTouch]]
  $net setDoNotTouch 0
  $to_net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $to_net
  $net setDoNotTouch [lindex $kept 0]
  $to_net setDoNotTouch [lindex $kept 1]
  dict set reconnected $cell_name 1
}

# ----------------------------------------------------------------------
# Clocks of the spare flops used
# ----------------------------------------------------------------------
# A spare flop joins logic of one clock only, so its clock pin must trace
# back through the tree to that clock's port (the groups under the APB pins
# are on apb_pclk).
proc clock_root {net} {
  for {set level 0} {$level < 64} {incr level} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net $input
  }
  return ""
}

set clock_faults 0
foreach entry $spare_flops {
  lassign $entry flop_name clock
  set clock_pin [[find_inst $flop_name] findITerm CLK]
  set root [clock_root [$clock_pin getNet]]
  if {$root ne $clock} {
    puts "Spare flop $flop_name is clocked from [expr {$root eq {} ? {no port} : $root}], and its logic from $clock"
    incr clock_faults
  }
}
if {$clock_faults > 0} {
  error "$clock_faults spare flops are on another clock than their logic"
}
if {[info exists ::env(CLOCK_CHECK_ONLY)]} {
  puts "Clocks of [llength $spare_flops] spare flops checked"
  exit 0
}

# ----------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------
set touched [route_changed $before $out_dir/drc_route.rpt]
set file [open $out_dir/rerouted_nets.txt w]
puts $file [join [lsort $touched] \n]
close $file

set violations [router_violations $out_dir/drc_check.rpt]
set antennas   [check_antennas -report_file $out_dir/antenna.rpt]

# Any cell added, removed, resized, moved or turned stops the stage.
set end_cells [base_layers]
set changed 0
foreach name [lsort -unique [concat [dict keys $start_cells] [dict keys $end_cells]]] {
  if {![dict exists $start_cells $name] || ![dict exists $end_cells $name]
      || [dict get $start_cells $name] ne [dict get $end_cells $name]} {
    puts "Base layers changed at $name"
    incr changed
  }
}
if {$changed > 0} {
  error "$changed cells differ from the start layout"
}

set file [open $out_dir/reconnected_cells.txt w]
puts $file [join [lsort [dict keys $reconnected]] \n]
close $file

write_db  $out_dir/$top.odb
write_def $out_dir/$top.def

set file [open $out_dir/metal.txt w]
puts $file [format "pins moved          %6d" [llength $metal_moves]]
puts $file [format "cells reconnected   %6d" [dict size $reconnected]]
puts $file [format "spare flops used    %6d" [llength $spare_flops]]
puts $file [format "cells changed       %6d" $changed]
puts $file [format "nets routed again   %6d" [llength $touched]]
puts $file [format "router violations   %6d" $violations]
puts $file [format "antenna violations  %6d" $antennas]
close $file
puts [read [open $out_dir/metal.txt r]]
