# ============================================================================
# eco_nets.tcl : changed nets, legalization and route pass of an ECO
# ============================================================================

# Every ECO session sources this file first: the project's settings and
# corners, four threads.
source flow/common.tcl
source flow/corner.tcl
set_thread_count 4
suppress_message STA 1212
suppress_message ORD 2056

# A timing session on a routed block's SPEF: the corner's libraries, the
# database, the platform's wire values, the flow's dont-use list and the
# func mode's constraints.
proc read_extracted {corner odb spef} {
  read_corner $corner
  read_db $odb
  source $::platform_dir/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R}
  read_spef $spef
  set ::clock_tree_built 1
  read_constraints $::func_sdc
}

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

# ---------------------------------------------------------------- slew splits
# The signal nets that drive a pin over its slew limit, from the timer's
# report. Clock nets are the tree stage's.
proc slow_slew_nets {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set block [ord::get_db_block]
  set nets {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> inst_name pin_name]} continue
    set inst [$block findInst [regsub -all {([][])} $inst_name {\\\1}]]
    if {$inst eq "NULL"} {
      error "slew report names $inst_name, which is not in the block"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {[$net getSigType] eq "CLOCK"} continue
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

# Pins split in halves across the longer side until each group is small.
proc load_groups {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -command [list compare_location $axis] $iterms]
  set half [expr {[llength $sorted] / 2}]
  concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $size] [load_groups [lrange $sorted $half end] $size]
}

proc compare_location {axis first second} {
  expr {[lindex [[$first getInst] getLocation] $axis] - [lindex [[$second getInst] getLocation] $axis]}
}

proc group_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  list [microns [expr {round($x / [llength $iterms])}]] [microns [expr {round($y / [llength $iterms])}]]
}

# Each net's input pins are split by place into groups of at most 16, and
# each group gets a buffer at its centre.
proc split_slow_nets {nets} {
  foreach net $nets {
    set index 0
    foreach group [load_groups [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
      }] 16] {
      set location [group_centre $group]
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -buffer_name slew_split_[$net getId]_$index \
        -load_pins [lmap iterm $group {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
        -location $location
      incr index
    }
  }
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
#
# Around kept wires the detailed router can stop in its first iteration
# with DRT-1231, a pin without access point, on a net that the pass did not
# change: a kept wire ends on the pin inside a routing window that holds
# none of the pin's access points. On run main11's skew-stage block and on
# its ECO's rerouted block it stopped so on the same scan enable pin, with
# or without a resized cell. That net then loses its wires too, and the
# router runs again.
#
# It can also end with violations between a rerouted net and kept wires
# that it does not rip up: the clock leaf twins' route pass on run
# main13's routed block held 47, nearly all shorts between the rerouted
# clock nets and kept signal wires, from its fourth iteration to its last
# (runs/main13.rst, section 3). The nets that the router's final
# violation report names then lose their wires too, unless they are
# supply nets or were already given new wires once in this way, and the
# router runs again. The changed nets that it names lose theirs as
# well: a wire routed in an earlier attempt is a kept wire to the next
# one. Where only the kept nets lost their wires (19 signal nets on
# that block), the same 47 violations came back at the same places and
# the pass failed. On run main14's final resize round the 132
# violations left after the second attempt named the round's own slew
# split nets most often; a third attempt that gave all 94 named nets new
# wires, changed nets too, ended with the same 132, so their cause lies
# elsewhere and is not yet found (runs/main14.rst, section 6).
#
# Either way the router runs at most eight times; each such net is listed
# in the pass's report and in ${stem}_access_nets.txt, and the pass fails
# if violations remain that name no net it may route again.
proc route_changed_nets {changed stem {keep_wires 0}} {
  global min_routing_layer max_routing_layer reports_dir
  set block [ord::get_db_block]
  clear_net_routes $changed

  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-$max_routing_layer 0.20
  global_route -congestion_iterations 50 -congestion_report_file $reports_dir/${stem}_congestion.rpt -verbose

  set access_nets {}
  if {!$keep_wires} {
    set removed 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
    puts "wires removed from $removed nets"
    detailed_route_pass $stem
    lassign [route_violations $reports_dir/${stem}_drc.rpt] count nets
    if {$count} {
      error "route pass ended with $count violations"
    }
  } else {
    for {set attempt 1} {1} {incr attempt} {
      set log $reports_dir/${stem}_route_attempt$attempt.log
      if {[catch {tee -file $log [list detailed_route_pass $stem]} message]} {
        if {$message ne "DRT-1231" || $attempt == 8} {
          error "route pass stopped in attempt $attempt: $message"
        }
        set stream [open $log]
        set text [read $stream]
        close $stream
        if {![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text -> inst_name pin_name]} {
          error "route pass stopped in attempt $attempt on DRT-1231 without a pin named in $log"
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" || [[$inst findITerm $pin_name] getNet] eq "NULL"} {
          error "route pass: no net on $inst_name/$pin_name, named by DRT-1231"
        }
        set net [[$inst findITerm $pin_name] getNet]
        if {[$net getName] in $changed || [$net getName] in $access_nets} {
          error "route pass: DRT-1231 on $inst_name/$pin_name, whose net [$net getName] has no kept wires"
        }
        puts "route pass attempt $attempt: DRT-1231 on $inst_name/$pin_name, net [$net getName] loses its wires too"
        set new_nets [list [$net getName]]
      } else {
        lassign [route_violations $reports_dir/${stem}_drc.rpt] count nets
        if {!$count} break
        set new_nets {}
        foreach name $nets {
          set net [$block findNet $name]
          if {$net eq "NULL" || [$net isSpecial] || $name in $access_nets} continue
          lappend new_nets $name
        }
        if {![llength $new_nets] || $attempt == 8} {
          error "route pass ended attempt $attempt with $count violations and no kept net to route again"
        }
        puts "route pass attempt $attempt: $count violations left, nets [join $new_nets " "] lose their wires too"
      }
      lappend access_nets {*}$new_nets
      clear_net_routes $new_nets
      global_route -congestion_iterations 50 -congestion_report_file $reports_dir/${stem}_congestion.rpt -verbose
    }
  }
  set stream [open $reports_dir/${stem}_access_nets.txt w]
  puts $stream [join $access_nets \n]
  close $stream

  if {![design_is_routed -verbose]} {
    error "the design has unrouted nets after the route pass"
  }
  return $access_nets
}

# The detailed router's final violation report: the number of violations
# and the nets that they name. A missing report is an error.
proc route_violations {report} {
  if {![file exists $report]} {
    error "the detailed router wrote no violation report $report"
  }
  set count 0
  set nets {}
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*violation type:} $line]} {
      incr count
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        }
      }
    }
  }
  close $stream
  list $count [lsort -unique $nets]
}

proc clear_net_routes {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }
}

# The router writes its final violation report, empty when it ends clean;
# the last attempt's report is removed first, so that none is read twice.
proc detailed_route_pass {stem} {
  file delete -force $::reports_dir/${stem}_drc.rpt
  detailed_route \
    -output_drc           $::reports_dir/${stem}_drc.rpt \
    -drc_report_iter_step 10 \
    -droute_end_iter      64 \
    -verbose              1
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
