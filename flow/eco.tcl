# ============================================================================
# eco.tcl : timing and slew ECO on the routed database
# ============================================================================

source flow/eco_nets.tcl

# One session per mode and corner, as after the tree: func at SS, the
# timer's setup repair at SS, func at FF, shift at SS and at FF. Cells are
# added and legalized in those passes,
# on the routed parasitics of 5_route, and the route pass then routes the
# design again.
set eco_pass   $::env(ECO_PASS)
set pass_order {func_slow 5_3_eco_func_slow setup_slow 5_3_eco_setup_slow func_fast 5_4_eco_func_fast shift_slow 5_5_eco_shift_slow shift_fast 5_6_eco_shift_fast route 5_eco}
set pass_index [lsearch -exact [dict keys $pass_order] $eco_pass]
if {$pass_index < 0} {
  error "unknown ECO_PASS $eco_pass"
}
set pass_input  [expr {$pass_index ? [lindex [dict values $pass_order] [expr {$pass_index - 1}]] : "5_route"}]
set pass_output [dict get $pass_order $eco_pass]
# Between the repair passes and the route pass, the clock leaf twin stage
# (flow/eco_clock.tcl) splits the leaf nets whose far clock pins come near
# the slew limit at TT; the route pass takes its block and routes its nets
# with all others, so that no new clock wire has to fit around kept ones.
if {$eco_pass eq "route"} {
  set pass_input 5_6_clock_twins
}

# ---------------------------------------------------------------- repair passes
if {$eco_pass ne "route"} {
  set repair_mode   [dict get {func_slow func setup_slow func func_fast func shift_slow shift shift_fast shift} $eco_pass]
  set repair_corner [lindex [split $eco_pass _] 1]

  read_corner $repair_corner
  read_db $results_dir/$pass_input.odb
  source $platform_dir/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R}
  set block [ord::get_db_block]

  # The first pass extracts the routed database. Nets changed by an earlier
  # pass keep the routed values of their old pins, and new nets carry pin
  # loads only. The margins below cover that.
  set spef $results_dir/5_route.spef
  if {$pass_index == 0} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
  }
  read_spef $spef
  set ::clock_tree_built 1
  read_constraints [dict get [list func $func_sdc shift $shift_sdc] $repair_mode]

  set before     [net_signatures]
  set old_insts  [placed_insts]

  set scene [sta::find_scene $repair_corner]
  proc slack_line {label scene} {
    set line [format "  %-12s" $label]
    foreach side {max min} {
      append line [format "  %s worst %8.1f ps  total %10.1f ps" \
        [dict get {max setup min hold} $side] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
    return $line
  }
  set lines [list "ECO in $repair_mode mode at $repair_corner, routed parasitics of 5_route" \
                  [slack_line before $scene]]

  # ---------------------------------------------------------------- setup
  # On the routed parasitics repair_timing -setup finished no iteration in
  # 40 minutes. The LVT cells on failing paths take their SLVT twins instead,
  # round by round, since each round moves the worst paths. The twins share
  # footprint and pins, so no wire changes. On run main3's routed database
  # this took clk_core from -97.7 ps (TNS -58,639 ps) to -32.3 ps (TNS
  # -156 ps) at SS in 6,646 swaps, which left the divider input from
  # div_sync as the worst path. The SLVT share stays within 20% of the
  # standard cells, under the specification's 25%.
  if {$eco_pass eq "func_slow"} {
    set db        [ord::get_db]
    set cells     0
    set slvt      0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
      incr cells
      if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        incr slvt
      }
    }
    set slvt_room [expr {int(0.20 * $cells) - $slvt}]
    set swapped   0
    for {set round 0} {$round < 12 && $swapped < $slvt_room} {incr round} {
      set twins [dict create]
      foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 20000 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
          set inst [sta::sta_to_db_inst [$pin instance]]
          if {$inst eq "NULL"} continue
          set master [[$inst getMaster] getName]
          if {[string match ICG* $master] || ![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} continue
          set twin [$db findMaster $twin]
          if {$twin ne "NULL"} {
            dict set twins $inst $twin
          }
        }
      }
      if {![dict size $twins]} break
      dict for {inst twin} $twins {
        if {$swapped >= $slvt_room} break
        $inst swapMaster $twin
        incr swapped
      }
    }
    lappend lines [format "  SLVT swaps %d in %d rounds, SLVT share %.1f%% of %d cells" $swapped $round \
      [expr {100.0 * ($slvt + $swapped) / $cells}] $cells] [slack_line "after swaps" $scene]

  }

  # ---------------------------------------------------------------- setup repair
  # Once the swaps leave few failing endpoints, the timer's own setup repair
  # is quick. It runs in a session of its own after the swaps: in the swap
  # session, after extraction and the swaps, its first pin swap stopped
  # OpenROAD with a segmentation fault in the global router's net callback
  # (run main8). On run main8's routed database the swaps stopped after five
  # rounds at -53.1 ps on six endpoints, the arbiter's read_void_q, whose
  # paths were SLVT from end to end; repair_timing then took them to +2.6 ps
  # in 137 s (57 cells resized, 2 cloned, 19 pin swaps), with hold unchanged.
  # The swaps come first because on thousands of failing endpoints this
  # repair finished no iteration in 40 minutes.
  if {$eco_pass eq "setup_slow"} {
    if {[sta::worst_slack_scene $scene max] < 0} {
      set failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]]
      if {$failing < 1000} {
        repair_timing -setup -setup_margin 5 -max_passes 20
        lappend lines [format "  setup repair on %d failing endpoints" $failing] [slack_line "after repair" $scene]
      } else {
        lappend lines "  setup repair skipped: 1000 or more failing endpoints"
      }
    }
  }

  # ---------------------------------------------------------------- slew and hold
  # Slew, then hold, in every pass.
  #
  # A pass repairs only where something misses, so that a routed block that
  # meets its limits keeps its wires. Where it repairs, it does so with
  # margins.
  set slew_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set hold_worst  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  lappend lines [format "  slew and capacitance misses %d, hold worst %.1f ps" $slew_misses $hold_worst]
  if {$slew_misses > 0} {
    repair_design -slew_margin 10 -cap_margin 10
  }

  # repair_design leaves the misses on routed nets whose own wire is the
  # cause. On run main3 it changed nothing on 72 scan enable pins at SS in
  # shift mode, on nets of 58 to 76 loads behind one BUFx24. The loads of
  # each such net are split by place into groups of at most 16, and each
  # group gets a buffer at its centre.
  set slow_nets [slow_slew_nets]
  split_slow_nets $slow_nets
  lappend lines [format "  nets split for slew %d" [llength $slow_nets]]
  if {$hold_worst < 0 && [catch {repair_timing -hold -hold_margin 8 -max_utilization 75} message]} {
    puts "hold repair stopped: $message"
  }

  # ---------------------------------------------------------------- legalization
  legalize_new_cells $old_insts
  set changed [changed_nets $before [net_signatures]]
  set added [expr {[llength [$block getInsts]] - [dict size $old_insts]}]
  lappend lines [slack_line after $scene] \
    [format "  slew and capacitance misses %d, new nets with pin loads only" \
      [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]] \
    [format "  cells added %d, nets changed %d" $added [llength $changed]]

  set report [open $reports_dir/$pass_output.rpt w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]

  set changed_file [open $results_dir/${pass_output}_changed_nets.txt w]
  puts $changed_file [join $changed \n]
  close $changed_file

  write_db $results_dir/$pass_output.odb
  exit
}

# ---------------------------------------------------------------- route pass
# The constraints are read as in the routing stage, so that the global
# router knows the clock nets. The route pass of run main3e read none, and
# its trees came out with 405.5 ps of clk_core insertion at SS, against
# 371.7 ps from the routing stage.
set ::clock_tree_built 1
load_design $results_dir/$pass_input.odb $func_sdc
set block [ord::get_db_block]
set_thread_count 12
set_propagated_clock [all_clocks]

# The nets that the repair passes and the twin stage changed get new global
# routes; then every wire is removed and the detailed router routes the
# whole block afresh (route_changed_nets in flow/eco_nets.tcl).
set changed {}
foreach pass {5_3_eco_func_slow 5_3_eco_setup_slow 5_4_eco_func_fast 5_5_eco_shift_slow 5_6_eco_shift_fast 5_6_clock_twins} {
  set changed_file [open $results_dir/${pass}_changed_nets.txt]
  lappend changed {*}[read $changed_file]
  close $changed_file
}
set changed [lsort -unique $changed]
puts "nets changed by the repair passes: [llength $changed]"
if {![llength $changed]} {
  write_db $results_dir/5_eco.odb
  exit
}

route_changed_nets $changed 5_eco
write_db $results_dir/5_eco.odb
