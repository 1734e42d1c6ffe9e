# ======================================================================
# apply.tcl: logic patch into the finished start database
# ======================================================================

set flow_dir $::env(FLOW_DIR)
source $flow_dir/read_design.tcl
source $flow_dir/settings_back_end.tcl
source $::env(LAYOUT_HOOKS)
source $flow_dir/eco_procs.tcl
set out_dir $::env(OUT_DIR)
set top     $::env(TOP)
set spread_passes 40

read_db $::env(START_DB)
set block [ord::get_db_block]
set db    [ord::get_db]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
source $::env(PATCH)

# Names as the netlist writes them, without escapes
set nets  [dict create]
set insts [dict create]
foreach net [$block getNets] {
  dict set nets [string map {\\ ""} [$net getName]] $net
}
foreach inst [$block getInsts] {
  dict set insts [plain_name $inst] $inst
}

proc find_net {name} {
  if {![dict exists $::nets $name]} {
    error "patch names the net $name, which the database lacks"
  }
  return [dict get $::nets $name]
}

proc find_inst {name} {
  if {![dict exists $::insts $name]} {
    error "patch names the instance $name, which the database lacks"
  }
  return [dict get $::insts $name]
}

# ----------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------
remove_fillers
set before [net_pins footprint]
set start_status [dict create]
set start_place  [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_place  [$inst getName] [$inst getLocation]
}
global_route -start_incremental

# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------
foreach name $patch_nets {
  dict set nets $name [odb::dbNet_create $block $name]
}

set added {}
set flops {}
foreach entry $patch_cells {
  lassign $entry name master_name kind pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  # The database keeps the brackets of register names escaped, as the
  # start netlist's reader left them, so that DEF and netlist name one cell.
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  dict set insts $name $inst
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [find_net $net]
  }
  lappend added $inst
  if {$kind eq "register"} {
    lappend flops $inst
  }
}

foreach entry $patch_endpoints {
  lassign $entry name pin net
  set iterm [[find_inst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [find_net $net]
}

if {[llength $patch_removed_registers] > 0} {
  error "the patch removes registers, which would break the scan chains"
}

set removed 0
foreach name $patch_dead {
  set inst [find_inst $name]
  set master [[$inst getMaster] getName]
  if {[is_flop [$inst getMaster]] || [regexp {^(TIE|TAP|FILL|DLL|ICG)} $master]} {
    error "patch would remove $name ($master)"
  }
  odb::dbInst_destroy $inst
  incr removed
}
set emptied 0
foreach net [$block getNets] {
  if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "Patch: [llength $added] cells added ([llength $flops] flops), $removed removed, $emptied nets emptied"

# ----------------------------------------------------------------------
# Placement of the new cells only
# ----------------------------------------------------------------------
# A new cell starts at the centroid of the placed cells it connects to.
# Cells that reach only other new cells wait for a later pass.
proc centroid {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} {
        continue
      }
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
set waiting $added
for {set pass 0} {$pass < 20 && [llength $waiting] > 0} {incr pass} {
  set next {}
  set places {}
  foreach inst $waiting {
    set place [centroid $inst]
    if {$place eq ""} {
      lappend next $inst
    } else {
      lappend places $inst $place
    }
  }
  foreach {inst place} $places {
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
  set waiting $next
}
if {[llength $waiting] > 0} {
  error "[llength $waiting] new cells connect to no placed cell"
}

# The start points are then pulled together: each new cell moves to the
# weighted mean of the pins it connects to, a net weighing one over its
# other pins, and new cells move with it. A plain centroid leaves long
# chains of new gates zigzagging across the changed region.
set links [dict create]
foreach inst $added {
  set pulls {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set others {}
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend others [$other getInst]
      }
    }
    if {[llength $others] == 0} {
      continue
    }
    set weight [expr {1.0 / [llength $others]}]
    foreach other $others {
      lappend pulls $other $weight
    }
  }
  dict set links $inst $pulls
}
for {set pass 0} {$pass < $spread_passes} {incr pass} {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set total 0.0
    foreach {other weight} [dict get $links $inst] {
      lassign [$other getLocation] x y
      set sum_x [expr {$sum_x + $weight * $x}]
      set sum_y [expr {$sum_y + $weight * $y}]
      set total [expr {$total + $weight}]
    }
    if {$total > 0} {
      $inst setLocation [expr {round($sum_x / $total)}] [expr {round($sum_y / $total)}]
    }
  }
}
detailed_placement
file delete -force $out_dir/placement_faults.txt
check_placement -verbose -report_file_name $out_dir/placement_faults.txt

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_status $name]} {
    continue
  }
  $inst setPlacementStatus [dict get $start_status $name]
  if {[$inst getLocation] ne [dict get $start_place $name]} {
    incr moved
  }
}
if {$moved > 0} {
  error "$moved start cells moved in placement"
}

# ----------------------------------------------------------------------
# Clock and scan enable of the new flops
# ----------------------------------------------------------------------
# Each new flop takes the clock leaf and the scan enable of the nearest
# flop of its own module on the free-running core clock. The logic patch
# adds rising-edge core-clock flops only.
set core_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $flops} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [string match clknet_leaf_*_core_clk [$clock getName]]} {
      lappend core_flops $inst
    }
  }
}
proc module_flops {flop candidates} {
  set module [join [lrange [split [plain_name $flop] .] 0 end-1] .]
  set found {}
  foreach other $candidates {
    if {$module eq "" || [string first $module. [plain_name $other]] == 0} {
      lappend found $other
    }
  }
  if {[llength $found] == 0} {
    error "no core-clock flop in $module beside the new flop [plain_name $flop]"
  }
  return $found
}
proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach other $candidates {
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}
foreach flop $flops {
  set neighbour [nearest $flop [module_flops $flop $core_flops]]
  [$flop findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$flop findITerm SE]  connect [[$neighbour findITerm SE] getNet]
  puts "Flop [plain_name $flop]: clock [[[$neighbour findITerm CLK] getNet] getName] from [plain_name $neighbour]"
}

# ----------------------------------------------------------------------
# Scan: each new flop joins the nearest chain
# ----------------------------------------------------------------------
proc center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set dump [open $out_dir/scan_places.json w]
puts $dump "\{\"max_stitch\": $scan_max_stitch, \"spread\": $scan_length_spread,"
set lines {}
foreach inst [$block getInsts] {
  if {[is_flop [$inst getMaster]] || [string match DLL* [[$inst getMaster] getName]]} {
    lassign [center $inst] x y
    set new [expr {$inst in $flops ? "true" : "false"}]
    lappend lines [format {"%s": [%.3f, %.3f, %s]} [plain_name $inst] $x $y $new]
  }
}
puts $dump "\"cells\": \{[join $lines ",\n"]\}\}"
close $dump
exec python3 [file dirname [info script]]/stitch.py --chains $::env(START_CHAINS) --places $out_dir/scan_places.json \
  --out $out_dir/chains.txt --insertions $out_dir/insertions.txt >@ stdout

proc scan_input {inst} {
  set mux [[$inst getBlock] findInst [$inst getName]_scan_mux]
  if {$mux ne "NULL"} {
    return [$mux findITerm A1]
  }
  return [$inst findITerm SI]
}

# A stitch longer than a few microns gets a buffer beside its driving
# flop, so that the flop's functional output does not carry the wire.
set scan_buffer_length 10.0
set scan_buffers {}
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
proc buffer_stitch {driver load_iterm} {
  set net [$load_iterm getNet]
  set index [llength $::scan_buffers]
  set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_R] eco_scan_buffer_$index]
  set wire [odb::dbNet_create $::block eco_scan_net_$index]
  $load_iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $wire
  $load_iterm connect $wire
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  lappend ::scan_buffers $buffer
}

set file [open $out_dir/insertions.txt r]
while {[gets $file line] >= 0} {
  lassign $line flop_name next_name
  set flop  [find_inst $flop_name]
  set next  [find_inst $next_name]
  set input [scan_input $next]
  set chain_net [$input getNet]
  $input disconnect
  $input connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect $chain_net
  if {[distance $flop $next] > $scan_buffer_length} {
    buffer_stitch $flop $input
  }
  set previous [scan_driver $chain_net]
  if {$previous ne "" && [distance $previous $flop] > $scan_buffer_length} {
    buffer_stitch $previous [$flop findITerm SI]
  }
}
close $file
global_connect

# The buffers are legalized with every other cell held in place.
if {[llength $scan_buffers] > 0} {
  set held [dict create]
  foreach inst [$block getInsts] {
    if {$inst ni $scan_buffers && [$inst isPlaced]} {
      dict set held [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $held {
    [$block findInst $name] setPlacementStatus $status
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_place $name] && [$inst getLocation] ne [dict get $start_place $name]} {
      error "start cell $name moved when the scan buffers were placed"
    }
  }
}
puts "Scan buffers on long stitches: [llength $scan_buffers]"

# ----------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------
set touched [route_changed $before $out_dir/drc_route.rpt]
set file [open $out_dir/rerouted_nets.txt w]
puts $file [join [lsort $touched] \n]
close $file

set violations [router_violations $out_dir/drc_check.rpt]
set antennas   [check_antennas -report_file $out_dir/antenna.rpt]

set file [open $out_dir/start_cells.txt w]
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    puts $file [$inst getName]
  }
}
close $file

write_db  $out_dir/$top.odb
write_def $out_dir/$top.def
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$top.spef

set file [open $out_dir/apply.txt w]
puts $file [format "cells added         %6d  (%d flops, %d scan buffers)" [expr {[llength $added] + [llength $scan_buffers]}] [llength $flops] [llength $scan_buffers]]
puts $file [format "cells removed       %6d" $removed]
puts $file [format "cells resized       %6d" 0]
puts $file [format "start cells moved   %6d" $moved]
puts $file [format "nets routed again   %6d" [llength $touched]]
puts $file [format "router violations   %6d" $violations]
puts $file [format "antenna violations  %6d" $antennas]
close $file
puts [read [open $out_dir/apply.txt r]]
