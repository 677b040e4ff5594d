# ============================================================================
# eco_clock.tcl : clock leaf nets split for slew at TT
# ============================================================================
# The sign-off command's clocks check holds the slew at every clock pin to
# 60 ps at TT. On run main11's final database it found 22 of 25,265 clock
# pins over, up to 110.0 ps, at registers of one leaf net of the clk_core
# tree (clknet_leaf_132_core_clk_regs: 30 loads over 37 x 99 um, behind a
# BUFx16f). The wire of such a net sets the slew at its far loads, so a
# larger driver does not mend it. Instead its leaf buffer gets a twin on
# the same input net, at the centre of the half of its loads that lies
# farther from it, and the twin drives that half. Every register keeps its
# number of tree levels.
#
# The stage stands between the ECO's repair passes and its route pass
# (flow/eco.tcl), which routes the whole block afresh: on run main13's
# routed block, twins added after the final route pass left 47 shorts and
# spacing violations with the kept signal wires around them, and giving
# those signal nets new wires brought the same 47 back (runs/main13.rst,
# sections 3 and 4).
#
# CLOCK_PASS=plan: extract CLOCK_INPUT, time it at TT in func mode, and
# list each clock net with a load pin over 90% of the limit, with the load
# pins that its twin takes; the report also counts the pins over the limit
# itself. The SPEF is written for the next pass. The session writes no
# database, since extraction drops the router's patch rectangles from the
# session's wires. The clock nets of the repair passes' block keep their
# routed wires, so their extracted slews are those of the routed block.
# CLOCK_PASS=apply: add the twins that the plan lists, legalize them, time
# setup and hold at SS on the SPEF, and write CLOCK_STEM with the list of
# changed nets, which the ECO's route pass routes.

source flow/eco_nets.tcl

set clock_pass $::env(CLOCK_PASS)
if {$clock_pass ni {plan apply}} {
  error "unknown CLOCK_PASS $clock_pass"
}
set input     $::env(CLOCK_INPUT)
set stem      [expr {[info exists ::env(CLOCK_STEM)] ? $::env(CLOCK_STEM) : ""}]
set spef      $results_dir/${input}_typical.spef
set plan_file $results_dir/${stem}_plan.txt
# The clocks check's limit at TT, and the share of it that the plan keeps.
set limit     60.0
set margin    0.9

# ---------------------------------------------------------------- typical
proc read_typical_corner {} {
  foreach vt {LVT SLVT RVT} {
    foreach lib [lsort [glob $::platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2\[12\]*.lib*]] {
      read_liberty $lib
    }
  }
  read_liberty $::platform_dir/lib/NLDM/fakeregfile_128x64.lib
  read_liberty $::platform_dir/lib/NLDM/fakeregfile_64x64.lib
}

# Register clock pins over the given slew, by net: a dict of net name to a
# list of pin and slew pairs, slew in ps. The memory macros' clock pins
# are left out: on run main11 the clocks check named 22 pins over, the
# worst at 110.0 ps, and none of the banks' rclk pins, which its timing
# run read at up to 180.9 ps at TT, within the 227 ps default of their
# Liberty view.
proc slow_clock_pins {ceiling} {
  set pins [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) / [sta::unit_scale time]}]
    if {$slew > $ceiling} {
      # The database's name, which escapes the brackets of a gated leaf's
      # net (clknet_leaf_2_u_reader.u_gearbox.g_subport\[3\].beat_clk).
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      dict lappend pins [$net getName] [list [get_full_name $pin] $slew]
    }
  }
  return $pins
}

# The timer sees extracted values only through a SPEF: read without it,
# the session gave clock pins about 13 ps of slew where the SPEF gives
# 110 ps.
proc time_extracted {sdc spef} {
  source $::platform_dir/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set ::clock_tree_built 1
  read_constraints $sdc
}

# ---------------------------------------------------------------- plan
if {$clock_pass eq "plan"} {
  read_typical_corner
  read_db $results_dir/$input.odb
  time_extracted $func_sdc $spef
  set over   [slow_clock_pins [expr {$margin * $limit}]]
  set worst  0.0
  set count  0
  set beyond 0
  dict for {net pins} $over {
    foreach pair $pins {
      set worst [expr {max($worst, [lindex $pair 1])}]
      incr count
      if {[lindex $pair 1] > $limit} {
        incr beyond
      }
    }
  }
  set lines [list [format "Clock pin slew at TT on %s, func mode, extracted: %d register clock pins over %.0f ps, %d over %.0f ps, on %d nets, worst %.1f ps" \
    $input $count [expr {$margin * $limit}] $beyond $limit [dict size $over] $worst]]
  # Each listed net's input pins in two halves by place; the half whose
  # centre lies farther from the driver goes to the twin, placed at that
  # centre.
  set block  [ord::get_db_block]
  set stream [open $plan_file w]
  dict for {name pins} $over {
    set net     [$block findNet $name]
    set drivers [lmap iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set iterm
    }]
    if {[llength $drivers] != 1 || ![string match BUF* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
      lappend lines "  $name: [llength $pins] pins over, not split: its driver is no buffer"
      continue
    }
    set driver  [[lindex $drivers 0] getInst]
    set loads   [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    set halves  [load_groups $loads [expr {([llength $loads] + 1) / 2}]]
    lassign [$driver getLocation] dx dy
    set far {}
    set far_distance -1
    foreach half $halves {
      lassign [group_centre $half] cx cy
      set distance [expr {abs([dbu $cx] - $dx) + abs([dbu $cy] - $dy)}]
      if {$distance > $far_distance} {
        set far $half
        set far_distance $distance
      }
    }
    puts $stream [list $name [$driver getName] {*}[group_centre $far] \
      [lmap iterm $far {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    lappend lines [format "  %s: %d loads, worst %.1f ps, driver %s; twin takes %d loads at (%.1f, %.1f) um" \
      $name [llength $loads] [tcl::mathfunc::max {*}[lmap pair $pins {lindex $pair 1}]] [$driver getName] \
      [llength $far] {*}[group_centre $far]]
  }
  close $stream
  set report [open $reports_dir/${stem}_plan.rpt w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
  exit
}

# ---------------------------------------------------------------- apply
read_extracted slow $results_dir/$input.odb $spef
set block     [ord::get_db_block]
set before    [net_signatures]
set old_insts [placed_insts]
set lines     [list "Clock leaf twins on $input at slow, func mode, extracted parasitics of $input" [session_slack before]]

set stream [open $plan_file]
set plan   [split [string trim [read $stream]] \n]
close $stream
set twins 0
foreach entry $plan {
  if {$entry eq ""} continue
  lassign $entry name driver_name x y loads
  set net    [$block findNet $name]
  set driver [$block findInst $driver_name]
  if {$net eq "NULL" || $driver eq "NULL"} {
    error "the plan names $name and $driver_name, which are not in $input"
  }
  set twin     [odb::dbInst_create $block [$driver getMaster] ${driver_name}_twin]
  set twin_net [odb::dbNet_create $block ${name}_twin]
  $twin_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $twin_net setNonDefaultRule [$net getNonDefaultRule]
  }
  [$twin findITerm A] connect [[$driver findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  foreach load $loads {
    lassign $load inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    if {[$iterm getNet] ne $net} {
      error "the plan moves $inst_name/$pin_name, which is not on $name in $input"
    }
    $iterm disconnect
    $iterm connect $twin_net
  }
  $twin setOrient [$driver getOrient]
  $twin setLocation [dbu $x] [dbu $y]
  $twin setPlacementStatus PLACED
  incr twins
}
legalize_new_cells $old_insts

# New and changed nets carry no or stale parasitics here, so these figures
# are estimates; the clock report on the routed block is the measure.
set changed [changed_nets $before [net_signatures]]
lappend lines "  twins added: $twins, nets changed: [llength $changed]" [session_slack "after twins"]
set stream [open $results_dir/${stem}_changed_nets.txt w]
puts $stream [join $changed \n]
close $stream
write_pass $lines $stem
