# ============================================================================
# eco_nets.tcl : changed nets, legalization and route pass of an ECO
# ============================================================================

# ---------------------------------------------------------------- net signatures
# A net counts as changed when its pins, or the place or size of a cell on
# it, changed in the pass. A cell that only takes another threshold voltage
# keeps its footprint and pins, so its nets keep their wires.
proc footprint_of {inst} {
  regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] {} footprint
  return $footprint
}

proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [footprint_of $inst] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc changed_nets {before after} {
  set changed {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  return $changed
}

# ---------------------------------------------------------------- legalization
# old_insts maps each cell's name to its footprint and placement status
# before the pass. Only new and resized cells move: every other cell,
# threshold swaps included, is locked around the detailed placement and
# gets its old status back.
proc placed_insts {} {
  set old_insts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set old_insts [$inst getName] [list [footprint_of $inst] [$inst getPlacementStatus]]
  }
  return $old_insts
}

proc legalize_new_cells {old_insts} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_insts $name] && [lindex [dict get $old_insts $name] 0] eq [footprint_of $inst]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name old} $old_insts {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus [lindex $old 1]
    }
  }
  check_placement -verbose
}

# ---------------------------------------------------------------- route pass
# The changed nets lose their wires and global routes, and only they are
# routed globally again, since the global router leaves nets with wires
# alone. Every other net keeps the global route of the routing stage, the
# clock trees among them. A route pass that made every global route afresh
# without the constraints moved clk_core insertion from 371.7 to 405.5 ps
# at SS and hold at FF from +8.0 to -46.5 ps (run main3e). Routed so from
# the same repair passes, with 18,504 changed nets, the block had 373.3 ps
# of clk_core insertion at SS and +0.9 ps of hold at FF (run main6,
# section 4).
#
# Detailed routing around kept wires failed twice in the first ECO round:
# after fresh global routes it had 5,959,778 violations in its first
# iteration and crashed (run main3e), and after incremental global routes
# 2,352,383 violations 40% into that iteration. That round's first pass
# extracts the block in the session that writes its database, which drops
# the router's patch rectangles, and this is the likely cause. The first
# round therefore removes every wire, and detailed routing follows the
# global routes of the whole block. With keep_wires set, as in the sizing
# rounds, whose input wires are intact, the other nets keep their wires.
proc route_changed_nets {changed stem {keep_wires 0}} {
  global min_routing_layer max_routing_layer reports_dir
  set block [ord::get_db_block]
  foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }

  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-$max_routing_layer 0.20
  global_route -congestion_iterations 50 -congestion_report_file $reports_dir/${stem}_congestion.rpt -verbose

  if {!$keep_wires} {
    set removed 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
    puts "wires removed from $removed nets"
  }

  detailed_route \
    -output_drc           $reports_dir/${stem}_drc.rpt \
    -drc_report_iter_step 10 \
    -droute_end_iter      64 \
    -verbose              1

  if {![design_is_routed -verbose]} {
    error "the design has unrouted nets after the route pass"
  }
}

# ---------------------------------------------------------------- pass report
proc session_slack {label} {
  format "  %-14s setup worst %8.1f ps  total %10.1f ps  hold worst %8.1f ps  total %10.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
}

# The pass's report lines go to its report and the log, and its database
# is written.
proc write_pass {lines output} {
  global reports_dir results_dir
  set report [open $reports_dir/$output.rpt w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
  write_db $results_dir/$output.odb
}
