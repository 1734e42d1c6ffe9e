# ======================================================================
# procs.tcl: procedures shared by the ECO stages
# ======================================================================

# Every net's pins, with their cells' footprints and places. The threshold
# flavours of a cell share one footprint and one set of pin shapes, so a
# swap between them is no reason to route a net again.
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} stem
  return $stem
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend places [list [$inst getName] [[$iterm getMTerm] getName] \
        [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

# Wires off every net whose pins changed since the given state
proc unroute_changed {before} {
  set touched {}
  dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    lappend touched $name
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return $touched
}

# Scenes that miss setup, hold or either
proc scene_misses {kind} {
  set count 0
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set setup [expr {[worst_slack -max -scene $scene] < 0}]
    set hold  [expr {[worst_slack -min -scene $scene] < 0}]
    if {($kind eq "setup" && $setup) || ($kind eq "hold" && $hold) || ($kind eq "any" && ($setup || $hold))} {
      incr count
    }
  }
  return $count
}

# Signal nets that a router report names
proc violation_nets {report} {
  set nets [dict create]
  set file [open $report r]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {net:\S+} $sources] {
        set name [string range $source 4 end]
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set nets $name 1
        }
      }
    }
  }
  close $file
  return [dict keys $nets]
}

# The changed nets are routed again. Where the router leaves violations, the
# nets it names lose their wires and are routed once more, so that the
# crowded places get new tracks without a route of the whole block.
proc route_changed {before report} {
  set touched [unroute_changed $before]
  global_route -end_incremental
  detailed_route -output_drc $report -bottom_routing_layer $::signal_layer_bottom \
    -top_routing_layer $::signal_layer_top -droute_end_iter $::droute_iterations -verbose 1
  for {set pass 1} {$pass <= 3} {incr pass} {
    set nets [violation_nets $report]
    if {[llength $nets] == 0} {
      break
    }
    puts "Router pass $pass: [llength $nets] nets in violations lose their wires"
    global_route -start_incremental
    foreach name $nets {
      set wire [[[ord::get_db_block] findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      if {$name ni $touched} {
        lappend touched $name
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $report -bottom_routing_layer $::signal_layer_bottom \
      -top_routing_layer $::signal_layer_top -droute_end_iter $::droute_iterations -verbose 1
  }
  return $touched
}
