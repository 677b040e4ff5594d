# ============================================================================
# eco_resize.tcl : second ECO round, cell sizing for setup at SS
# ============================================================================
# After the threshold swaps the paths that still miss setup at SS are SLVT
# from end to end (run main8: -11.5 ps at 13 endpoints), so the only move
# left is sizing. Sizing keeps every net and pin name, so the parasitics
# extracted from the swapped block stand for the passes below, and only
# the nets of resized and moved cells are routed again.
#
# RESIZE_PASS=extract: extract the swapped block into a SPEF, in a session
# that writes no database, since extraction drops the router's patch
# rectangles from the session's wires.
# RESIZE_PASS=slow: size up cells on failing setup paths at SS, with a
# margin for the route pass, and list them.
# RESIZE_PASS=fast: apply the list to the swapped block, split the nets
# that come within 5% of their slew limit at FF, legalize, time hold at FF
# on the same parasitics, and give back their old cell to resized cells on
# any path that then misses hold.
# Then each pin that still misses hold at FF gets delay buffers of its
# own (hold_buffers below), and so does each pin that the slow pass found
# missing hold at SS (ss_hold_buffers below).
# RESIZE_PASS=route: route the nets of moved and new cells again globally.
# With RESIZE_KEEP_WIRES=1 the detailed router works around the wires of
# every other net; with 0 it removes every wire and routes the whole block
# afresh along the global routes, as the ECO's route pass does.
#
# RESIZE_MARGIN is the setup margin of the sizing, in ps.

source flow/eco_nets.tcl

set resize_pass $::env(RESIZE_PASS)
if {$resize_pass ni {extract slow fast route}} {
  error "unknown RESIZE_PASS $resize_pass"
}
# A round reads RESIZE_INPUT and writes RESIZE_STEM, its SPEF and lists.
# The first round works on the swapped block, the second on the first
# round's rerouted block.
set input        $::env(RESIZE_INPUT)
set stem         $::env(RESIZE_STEM)
set spef         $results_dir/$input.spef
set resized_file $results_dir/${stem}_resized_cells.txt
set changed_file $results_dir/${stem}_fast_changed_nets.txt
set ss_hold_file $results_dir/${stem}_slow_hold_pins.txt

# ---------------------------------------------------------------- extraction
if {$resize_pass eq "extract"} {
  read_corner slow
  read_db $results_dir/$input.odb
  source $platform_dir/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  exit
}

# ---------------------------------------------------------------- route pass
if {$resize_pass eq "route"} {
  set ::clock_tree_built 1
  load_design $results_dir/${stem}_fast.odb $func_sdc
  set_thread_count 12
  set_propagated_clock [all_clocks]
  set stream [open $changed_file]
  set changed [split [string trim [read $stream]] \n]
  close $stream
  set keep_wires $::env(RESIZE_KEEP_WIRES)
  if {$keep_wires ni {0 1}} {
    error "RESIZE_KEEP_WIRES must be 0 or 1, not $keep_wires"
  }
  set access_nets {}
  if {[llength $changed]} {
    set access_nets [route_changed_nets $changed $stem $keep_wires]
  }
  set title [expr {$keep_wires ? "around kept wires" : "of the whole block afresh"}]
  write_pass [list "Route pass of $stem $title" \
    "  nets changed by the sizing and the slew splits: [llength $changed]" \
    "  nets given new wires for pin access or route violations: [llength $access_nets] [join $access_nets " "]"] $stem
  exit
}

# ---------------------------------------------------------------- timing session
set corner [dict get {slow slow fast fast} $resize_pass]
set output ${stem}_$resize_pass
read_extracted $corner $results_dir/$input.odb $spef
set block [ord::get_db_block]
set db    [ord::get_db]

# Each cell's signal pins with their nets, by cell name.
# ---------------------------------------------------------------- hold buffers
# The ECO's route pass routes the whole block afresh, and neither the
# threshold swaps nor the skew stage add cells, so a hold miss that the
# new wires make at FF stays to the final database. On run main14 the
# skew stage's input missed hold at FF in both modes at three scan inputs
# of clk_half registers (-8.8 ps at worst) and at one bank read address
# (-0.2 ps), each with more than 690 ps of setup slack at SS. Each pin
# that misses hold in this session gets a buffer of its own in front of
# it, at the pin, up to three, until its hold slack reaches the margin.
# The session sees no SS setup slack, so a pin with less than
# setup_floor of setup slack at FF (where paths take about half their SS
# delay) gets none and is listed. New nets carry pin loads only here;
# the clock report on the routed block is the measure.
proc hold_buffers {margin setup_floor} {
  set block   [ord::get_db_block]
  set cell    [get_lib_cells */BUFx2_ASAP7_75t_L]
  set added   0
  set pins    {}
  set skipped {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    lappend pins [get_full_name [$path_end pin]]
  }
  foreach name [lsort -unique $pins] {
    set pin   [get_pins $name]
    set setup [get_property $pin slack_max]
    if {$setup ne "INF" && $setup < $setup_floor} {
      lappend skipped [format "%s (setup %.1f ps at FF)" $name $setup]
      continue
    }
    set before [get_property $pin slack_min]
    for {set count 0} {$count < 3 && [get_property $pin slack_min] < $margin} {incr count} {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        error "hold buffers: $name has no place"
      }
      insert_buffer -buffer_cell $cell -load_pins $pin -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name hold_eco_$added -net_name hold_eco_net_$added
      incr added
    }
    dict set ::buffered_pins $name $count
    lappend ::lines [format "  hold buffers at %s: %d, hold %.1f -> %.1f ps" $name $count $before [get_property $pin slack_min]]
  }
  foreach line $skipped {
    lappend ::lines "  hold miss left, too little setup slack for a buffer: $line"
  }
  return $added
}

# The fast pass sees no SS slack, and the slow pass lists the pins that
# miss hold at SS after its sizing, with their hold and setup slack there;
# a scan hop between two registers of one clock, with no cell between them
# to slow, can miss at SS alone where the capture clock comes late. Each
# listed pin gets buffers of its own at the pin, one for
# each per_buffer ps (a BUFx2 LVT gives 10 to 12 ps at SS with a light
# load) short of the margin, up to three, if it has at least ss_floor ps of
# setup slack at SS and setup_floor at FF; the route pass then gives every
# net new wires, so the figure after it is the measure.
proc ss_hold_buffers {file margin per_buffer ss_floor setup_floor} {
  set cell  [get_lib_cells */BUFx2_ASAP7_75t_L]
  set added 0
  set stream [open $file]
  set rows [split [string trim [read $stream]] \n]
  close $stream
  foreach row $rows {
    if {$row eq ""} continue
    lassign $row name hold setup
    set pin [get_pins $name]
    if {$pin eq ""} {
      error "SS hold list names $name, which is not a pin of this block"
    }
    set setup_ff [get_property $pin slack_max]
    if {($setup ne "INF" && $setup < $ss_floor) || ($setup_ff ne "INF" && $setup_ff < $setup_floor)} {
      lappend ::lines [format "  hold miss at SS left, too little setup slack for a buffer: %s (hold %.1f ps, setup %s ps at SS, %s ps at FF)" \
        $name $hold $setup $setup_ff]
      continue
    }
    # Buffers that the pin took for FF count against its need.
    set count [expr {min(3, int(ceil(($margin - $hold) / $per_buffer)))}]
    if {[dict exists $::buffered_pins $name]} {
      set count [expr {max(0, $count - [dict get $::buffered_pins $name])}]
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      error "SS hold buffers: $name has no place"
    }
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $cell -load_pins $pin -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name hold_ss_eco_$added -net_name hold_ss_eco_net_$added
      incr added
    }
    lappend ::lines [format "  hold buffers for SS at %s: %d, hold at SS %.1f ps before them" $name $count $hold]
  }
  return $added
}

proc pin_connections {{insts {}}} {
  if {![llength $insts]} {
    set insts [[ord::get_db_block] getInsts]
  }
  set connections [dict create]
  foreach inst $insts {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set connections [$inst getName] [lsort -stride 2 $pins]
  }
  return $connections
}

set lines [list "Cell sizing on $input at $corner, func mode, extracted parasitics of $input" [session_slack before]]

if {$resize_pass eq "slow"} {
  # ---------------------------------------------------------------- sizing
  # On the routed block the first resize stopped OpenROAD with a
  # segmentation fault in the global router's net callback
  # (grt::GlobalRouter::addDirtyNet, from dbInst::swapMaster), with or
  # without the global routes. This session therefore drops every wire and
  # global route, times on the SPEF alone, and keeps only the list of
  # resized cells; its database is kept for the record. The margin is kept
  # for the route pass, which gives every net of a moved cell new wires:
  # 20 ps in the rounds on the swapped block, whose route pass made every
  # wire afresh, and less where only the changed nets are routed again.
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set connections [pin_connections]

  # The repair's last attempts also swap the nets of equivalent input
  # pins (42 cells in the second round), which the list carries as each
  # changed cell's pins and nets. Without them the second round ended at
  # -12.2 ps instead of +2.1 ps.
  repair_timing -setup -setup_margin $::env(RESIZE_MARGIN) -sequence sizeup -skip_gate_cloning -skip_buffering -max_passes 50

  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      error "sizing added the cell $name"
    }
    set pins [dict get [pin_connections $inst] $name]
    if {[dict get $masters $name] ne [[$inst getMaster] getName] || [dict get $connections $name] ne $pins} {
      lappend resized [list $name [dict get $masters $name] [[$inst getMaster] getName] $pins]
    }
  }
  lappend lines "  cells resized or with swapped pins: [llength $resized], not legalized"
  set stream [open $resized_file w]
  puts $stream [join $resized \n]
  close $stream

  # Pins that miss hold at SS by the fast pass's margin, for its buffers.
  # The names come first: a slack query can time the block again and free
  # the path ends.
  set names {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 3.0 -group_path_count 1000 -endpoint_path_count 1] {
    lappend names [get_full_name [$path_end pin]]
  }
  set ss_pins {}
  foreach name [lsort -unique $names] {
    set pin [get_pins $name]
    lappend ss_pins [list $name [get_property $pin slack_min] [get_property $pin slack_max]]
  }
  lappend lines "  pins within 3 ps of a hold miss at SS, listed for the fast pass: [llength $ss_pins]"
  set stream [open $ss_hold_file w]
  puts $stream [join $ss_pins \n]
  close $stream
} else {
  # ---------------------------------------------------------------- resized cells
  set before    [net_signatures]
  set old_insts [placed_insts]
  set stream [open $resized_file]
  set resized [dict create]
  foreach line [split [string trim [read $stream]] \n] {
    if {$line eq ""} continue
    lassign $line name old new pins
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
      error "resize list names $name as $old, which is not so in $input"
    }
    if {$new ne $old} {
      $inst swapMaster [$db findMaster $new]
      dict set resized $name $old
    }
    foreach {pin net_name} $pins {
      set iterm [$inst findITerm $pin]
      set net   [$block findNet $net_name]
      if {$iterm eq "NULL" || $net eq "NULL"} {
        error "resize list gives $name/$pin the net $net_name, which is not in $input"
      }
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    if {[dict get [pin_connections $inst] $name] ne $pins} {
      error "$name does not have the pins of the resize list"
    }
  }
  close $stream
  lappend lines "  list of the slow pass applied: [dict size $resized] cells resized" [session_slack "after resizes"]

  # ---------------------------------------------------------------- slew
  # Run main11's final database missed the slew limit at FF on five pins
  # of one scan enable net of 65 loads (0.3226 ns against 0.32), whose
  # wires the ECO's route pass had made after the ECO's passes had timed
  # it. This pass times the routed wires, and a net keeps them unless it
  # changes here, so 5% of the limit (the cell library's 320 ps on every
  # pin) is margin enough. Such nets are split as in the ECO.
  set_max_transition [expr {0.95 * 320}] [current_design]
  set slow_nets [slow_slew_nets]
  split_slow_nets $slow_nets
  lappend lines [format "  nets split for slew within 5%% of the limit %d: %s" [llength $slow_nets] \
    [join [lmap net $slow_nets {$net getName}] " "]]
  legalize_new_cells $old_insts

  # ---------------------------------------------------------------- hold check
  # A resized cell on a path that misses hold at FF takes its old cell
  # back, at its new place, which the smaller cell fits.
  set returned 0
  for {set round 0} {$round < 12} {incr round} {
    set found 0
    foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 20000 -endpoint_path_count 1] {
      foreach pin [[$path_end path] pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || ![dict exists $resized [$inst getName]]} continue
        $inst swapMaster [$db findMaster [dict get $resized [$inst getName]]]
        dict unset resized [$inst getName]
        incr returned
        incr found
      }
    }
    if {!$found} break
  }
  lappend lines "  resized cells given back their old cell for hold: $returned"
  if {$returned} {
    check_placement -verbose
  }
  lappend lines [session_slack "before hold buffers"]
  set ::buffered_pins [dict create]
  set added [hold_buffers 3.0 600.0]
  incr added [ss_hold_buffers $ss_hold_file 3.0 10.0 100.0 600.0]
  if {$added} {
    legalize_new_cells $old_insts
  }

  set changed [changed_nets $before [net_signatures]]
  lappend lines "  nets changed: [llength $changed]"
  set stream [open $changed_file w]
  puts $stream [join $changed \n]
  close $stream
}

lappend lines [session_slack after]
write_pass $lines $output
