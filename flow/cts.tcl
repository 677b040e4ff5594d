# ============================================================================
# cts.tcl : clock trees, early macro clocks and post-tree repair
# ============================================================================

source flow/common.tcl
set_thread_count 4
suppress_message STA 1212
suppress_message STA 1140
suppress_message STA 1111
suppress_message ORD 2056

# ---------------------------------------------------------------- passes
# The trees are built with both corners loaded, and repaired afterwards in
# one session per mode and corner (REPAIR_PASS func_slow, func_fast,
# shift_slow, shift_fast). With two corners in one session OpenSTA gives a
# divided clock the other corner's latency up to its definition cell, about
# 60 ps too late at FF, and hold repair would pad every path into clk_half
# and clk_qtr. Shift mode gets hold repair of its own, because its inputs
# and crossings are timed on scan_clk.
set repair_pass   [expr {[info exists ::env(REPAIR_PASS)] ? $::env(REPAIR_PASS) : ""}]
set pass_order    {"" 4_1_cts func_slow 4_2_cts func_fast 4_3_cts shift_slow 4_4_cts shift_fast 4_cts}
set pass_index    [lsearch -exact [dict keys $pass_order] $repair_pass]
if {$pass_index < 0} {
  error "unknown REPAIR_PASS $repair_pass"
}
set pass_input    [expr {$pass_index ? [lindex [dict values $pass_order] [expr {$pass_index - 1}]] : "3_3_detail_place"}]
set pass_output   [dict get $pass_order $repair_pass]
set repair_mode   [lindex [split $repair_pass _] 0]
set repair_corner [lindex [split $repair_pass _] 1]
set pass_corners  [dict get {"" {slow SS fast FF} slow {slow SS} fast {fast FF}} $repair_corner]

# ---------------------------------------------------------------- corners
# The macros have a typical view only, which serves both corners.
define_corners {*}[dict keys $pass_corners]
dict for {corner library_corner} $pass_corners {
  foreach vt {LVT SLVT RVT} {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${library_corner}_nldm_2\[12\]*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeregfile_128x64.lib
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeregfile_64x64.lib
}

read_db $results_dir/$pass_input.odb
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R}

set block [ord::get_db_block]
set db    [ord::get_db]

# The platform's clock wire estimate is 51 ohm/um. The trees are estimated
# on M5 instead, at 19 ohm/um, which is closer to the routed trees.
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# ---------------------------------------------------------------- repair passes
# Port budgets follow the tree, so the constraints are read with the tree
# built. Setup is repaired at SS in func mode, hold in every pass with a
# margin.
if {$repair_pass ne ""} {
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_constraints [dict get [list func $func_sdc shift $shift_sdc] $repair_mode]
  estimate_parasitics -placement

  # A repair that runs out of buffers or area stops with an error. The pass
  # then goes on, and its report shows what is left.
  #
  # The scan enable nets are constant in func mode, so their slew is
  # repaired in the shift passes, where scan_en is free, with the margin
  # that the sign-off slew limit needs (run main3e: 29 to 39 scan enable pins
  # over 0.32 ns after a func-mode repair only).
  #
  # Hold margins: routing moved hold by -16 ps in func mode and by -42 ps
  # at SS and -30 ps at FF in shift mode against a 5 ps margin here (run
  # main3). Margins of 20 ps in func mode, 40 ps in shift mode at SS and
  # 20 ps in shift mode at FF added 60,613 cells over the four passes, 34,026
  # of them at FF in func mode, where the repair ran out of buffers
  # (RSZ-0060), and global routing then overflowed and did not converge
  # (run main5); with 5 ps everywhere the passes added 33,926 and routing
  # had no overflow (run main3). The margins therefore stay small at FF,
  # where nearly every scan input needs a buffer, and the rest is left to
  # the ECO on routed parasitics. Shift hold at SS is cheap (264 cells at
  # 5 ps, 592 at 40 ps) and moved most in routing, so it keeps a margin.
  set before [llength [$block getInsts]]
  if {$repair_pass eq "func_slow"} {
    repair_design
    set checks {-setup -hold -setup_margin 0}
  } else {
    if {$repair_mode eq "shift"} {
      repair_design -slew_margin 20 -cap_margin 10
    }
    set checks {-hold}
  }
  set hold_margin [dict get {func_slow 10 func_fast 5 shift_slow 30 shift_fast 10} $repair_pass]
  if {[catch {repair_timing {*}$checks -hold_margin $hold_margin -max_utilization 75} message]} {
    puts "repair stopped: $message"
  }
  set added [expr {[llength [$block getInsts]] - $before}]

  # The FF passes' hold buffers can fill the rows along the east edge's
  # output ports beyond the legalizer's default reach of 27 um (run main15:
  # 124 cells in the shift pass at FF). Those cells then go up to 100 um.
  if {[catch {detailed_placement} message]} {
    puts "detailed placement failed ($message), again with a reach of 100 um"
    detailed_placement -max_displacement 100
  }
  optimize_mirroring
  check_placement -verbose
  estimate_parasitics -placement

  set scene  [sta::find_scene $repair_corner]
  set report [open $reports_dir/4_cts_$repair_pass.rpt w]
  puts $report "Repair in $repair_mode mode at $repair_corner, placement parasitics"
  puts $report [format "  cells added          %8d" $added]
  foreach {side check} {max setup min hold} {
    puts $report [format "  %-5s worst %8.1f ps  total %10.1f ps" $check \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
  close $report

  write_db $results_dir/$pass_output.odb
  exit
}

# ---------------------------------------------------------------- constraints
read_constraints $func_sdc

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The scan chains must be stitched by now: every scan output is driven,
# through buffers, by a scan flop.
foreach port [$block getBTerms] {
  if {![string match scan_out* [$port getName]]} continue
  set driver [driver_of [$port getNet]]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set driver [driver_of [[[$driver getInst] getFirstInput] getNet]]
  }
  if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
    error "[$port getName] is not stitched to a scan chain"
  }
}

# ---------------------------------------------------------------- root group
# The core multiplexer sits on the clk_core pin, with the dividers, the
# definition buffers and the divided multiplexers beside it in the rows above.
set pin_box  [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core_box [$block getCoreArea]
set site     [[lindex [$block getRows] 0] getSite]
set row_y    [$core_box yMin]

# The divider register of a definition buffer, found through inverters.
proc divider_of {clock_buffer} {
  set net [[$clock_buffer findITerm A] getNet]
  while 1 {
    set inst [[driver_of $net] getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![string match INV* [[$inst getMaster] getName]]} {
      error "[$clock_buffer getName] is not driven by a divider register"
    }
    set net [[$inst findITerm A] getNet]
  }
}

set root_mux(clk_core) [$block findInst u_clocks.u_core_mux.u_cell]
set root_mux(clk_half) [$block findInst u_clocks.u_half_mux.u_cell]
set root_mux(clk_qtr)  [$block findInst u_clocks.u_qtr_mux.u_cell]
set definition(clk_half) [$block findInst u_clocks.u_half_buf.u_cell]
set definition(clk_qtr)  [$block findInst u_clocks.u_qtr_buf.u_cell]
set divider(clk_half) [divider_of $definition(clk_half)]
set divider(clk_qtr)  [divider_of $definition(clk_qtr)]

# The divider's clock-to-output delay is part of every divided clock, so the
# divider registers and their inverters are the fastest SLVT sizes.
foreach domain {clk_half clk_qtr} {
  $divider($domain) swapMaster [$db findMaster SDFHx4_ASAP7_75t_SL]
  set inverter($domain) [[driver_of [[$definition($domain) findITerm A] getNet]] getInst]
  if {![string match INV* [[$inverter($domain) getMaster] getName]]} {
    error "[$definition($domain) getName] is not driven by the divider's inverter"
  }
  $inverter($domain) swapMaster [$db findMaster INVx3_ASAP7_75t_SL]
}

# The wrappers instantiate RVT cells, which cost the divided clocks about
# 40 ps at SS in the definition buffer and multiplexer. Every root group
# cell takes its SLVT twin, with the same pins.
proc slvt_twin {inst} {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin]} {
    $inst swapMaster [$::db findMaster $twin]
  }
}
foreach domain {clk_core clk_half clk_qtr} {
  slvt_twin $root_mux($domain)
  foreach iterm [$root_mux($domain) getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set feeder [driver_of [$iterm getNet]]
    if {$feeder ne "NULL" && [string match INV* [[[$feeder getInst] getMaster] getName]]} {
      slvt_twin [$feeder getInst]
    }
  }
}
foreach domain {clk_half clk_qtr} {
  slvt_twin $definition($domain)
}

# Rows from the south edge, and x offsets from the pin in sites.
# The inverters go with them: left where the placer put them, each drove
# 40 um of wire and cost the divided clocks 25 ps at SS.
set root_places [list \
  $root_mux(clk_core)   0   0 \
  $divider(clk_half)    1 -24 \
  $divider(clk_qtr)     1   4 \
  $inverter(clk_half)   2 -18 \
  $definition(clk_half) 2 -10 \
  $inverter(clk_qtr)    2  12 \
  $definition(clk_qtr)  2   4 \
  $root_mux(clk_half)   3 -12 \
  $root_mux(clk_qtr)    3   4]
foreach {inst row offset} $root_places {
  set x [expr {$root_x + $offset * [$site getWidth]}]
  set x [expr {[$core_box xMin] + ($x - [$core_box xMin]) / [$site getWidth] * [$site getWidth]}]
  $inst setLocation $x [expr {$row_y + $row * [$site getHeight]}]
  $inst setPlacementStatus PLACED
}
detailed_placement

# The tree builder moves an unfixed root driver to the middle of its sinks.
foreach {inst row offset} $root_places {
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------- sinks kept off the tree
# The divider registers must be clocked straight from the core multiplexer,
# not at the leaves, or both divided clocks start a whole tree late. The
# macro clock gates are hung on the trees later, ahead of their registers.
set held {}
foreach domain {clk_half clk_qtr} {
  lappend held [list $divider($domain) clk_core]
}

proc macro_of {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[$iterm getInst] isBlock]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Each macro clock pin is 25 fF, which an ICGx1 drives in about 200 ps at SS.
# The register clock gates each drive a subtree of 128 to 512 flip-flops
# and are the largest single delay in it, so they take the SLVT ICGx4.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[macro_of $inst] ne "NULL"} {
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_L]
    lappend held [list $inst ""]
  } else {
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
  }
}

proc root_domain {net} {
  while 1 {
    set inst [[driver_of $net] getInst]
    foreach domain {clk_core clk_half clk_qtr} {
      if {$inst eq $::root_mux($domain)} {
        return $domain
      }
    }
    set net [[$inst getFirstInput] getNet]
  }
}

set held [lmap entry $held {
  lassign $entry inst domain
  set clock_pin [$inst findITerm CLK]
  if {$domain eq ""} {
    set domain [root_domain [$clock_pin getNet]]
  }
  $clock_pin disconnect
  list $inst $domain
}]

# ---------------------------------------------------------------- macro trees
# The macro clock gates of each domain get a tree of their own, hung on the
# multiplexer beside the register tree, so that no gate loads a register
# branch. The tree builder runs only once in a session, so each macro tree
# is built under a clock of its own on its root buffer, which is joined to
# the multiplexer afterwards. Its trunk is set further down.
set buffer_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set macro_clocks  {}
foreach domain {clk_core clk_half clk_qtr} {
  set macro_gates($domain) [lmap entry $held {
    lassign $entry inst gate_domain
    if {$gate_domain ne $domain || ![string match ICG* [[$inst getMaster] getName]]} continue
    set inst
  }]
  if {![llength $macro_gates($domain)]} continue
  set macro_root($domain) [odb::dbInst_create $block $buffer_master macro_clock_root_$domain]
  set location [$root_mux($domain) getLocation]
  $macro_root($domain) setLocation [lindex $location 0] [expr {[lindex $location 1] + 4 * [$site getHeight]}]
  $macro_root($domain) setPlacementStatus PLACED
  set net [odb::dbNet_create $block macro_clock_$domain]
  [$macro_root($domain) findITerm Y] connect $net
  foreach gate $macro_gates($domain) {
    [$gate findITerm CLK] connect $net
  }
  create_clock -name macro_clock_$domain -period 1000 [get_pins macro_clock_root_$domain/Y]
  lappend macro_clocks macro_clock_$domain
}

detailed_placement
foreach domain [array names macro_root] {
  $macro_root($domain) setPlacementStatus FIRM
}

# ---------------------------------------------------------------- trees
# SLVT tree buffers, since every tree misses its insertion target in LVT.
# A clk_half branch of 160 um ran unbuffered in LVT and cost 160 ps, so
# branches get a buffer every 60 um.
clock_tree_synthesis \
  -root_buf        BUFx16f_ASAP7_75t_SL \
  -buf_list        BUFx16f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -sink_clustering_size         30 \
  -sink_clustering_max_diameter 80 \
  -distance_between_buffers     60 \
  -apply_ndr       none \
  -repair_clock_nets

foreach domain {clk_core clk_half clk_qtr} {
  set root_net($domain) [[$root_mux($domain) findITerm Y] getNet]
}
foreach domain {clk_half clk_qtr} {
  [$divider($domain) findITerm CLK] connect $root_net(clk_core)
}
foreach clock $macro_clocks {
  delete_clock [get_clocks $clock]
}
foreach domain [array names macro_root] {
  [$macro_root($domain) findITerm A] connect $root_net($domain)
}

# ---------------------------------------------------------------- root drivers
# The tree builder puts each root buffer in the middle of its sinks, about
# 90 um from the multiplexer. A strong buffer beside the multiplexer drives
# that wire.
proc tree_root_load {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] &&
        ![string match macro_clock_root_* [$inst getName]]} {
      return $iterm
    }
  }
  error "no tree root buffer on [$net getName]"
}

proc pin_of {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc beside_root {domain} {
  set location [$::root_mux($domain) getLocation]
  list [microns [lindex $location 0]] [microns [expr {[lindex $location 1] + [$::site getHeight]}]]
}

foreach {domain cell} {clk_core BUFx16f_ASAP7_75t_SL clk_half BUFx16f_ASAP7_75t_SL clk_qtr BUFx16f_ASAP7_75t_SL} {
  set root_driver($domain) [insert_buffer -buffer_cell $cell \
    -buffer_name clock_drive_$domain -load_pins [pin_of [tree_root_load $root_net($domain)]] \
    -location [beside_root $domain]]
}

# ---------------------------------------------------------------- stages without reach
# The wire repair of the tree builder buffers the long net from each
# multiplexer to its tree root, and the root driver above then lands beside
# that repair buffer; the register tree's root buffer also drives only the
# H-tree's root beside it. Each such pair of buffers within 20 um, the first
# driving only the second, is one stage of about 22 ps at SS that carries
# the clock no further (run main15's clk_half: a BUFx12 14 um after its root
# driver, and two BUFx16f 0.5 um apart, 44 ps of its 273.6 ps to the root of
# its register tree). The second of each pair is taken out, and the first
# drives its loads, from the root driver and the macro tree's root down to
# the H-tree roots.
proc single_buffer_load {net} {
  set loads [lmap iterm [$net getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
  if {[llength $loads] != 1} {
    return NULL
  }
  set inst [[lindex $loads 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [string match macro_clock_root_* [$inst getName]]} {
    return NULL
  }
  return $inst
}

proc near {a b limit} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by) <= [dbu $limit]}
}

set collapse_log {}
set walk_roots {}
foreach domain {clk_core clk_half clk_qtr} {
  lappend walk_roots $domain [sta::sta_to_db_inst $root_driver($domain)]
  if {[info exists macro_root($domain)]} {
    lappend walk_roots $domain $macro_root($domain)
  }
}
foreach {domain root} $walk_roots {
  set waiting [list $root]
  while {[llength $waiting]} {
    set waiting [lassign $waiting buffer]
    set net [[$buffer findITerm Y] getNet]
    while 1 {
      set next [single_buffer_load $net]
      if {$next eq "NULL" || ![near $buffer $next 20.0]} break
      set next_net [[$next findITerm Y] getNet]
      set moved [lmap iterm [$next_net getITerms] {if {[$iterm getInst] eq $next} continue; set iterm}]
      lappend collapse_log [list $domain [$buffer getName] [$next getName] [[$next getMaster] getName]]
      odb::dbInst_destroy $next
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $net
      }
      odb::dbNet_destroy $next_net
    }
    # The walk ends at the H-tree buffers (clkbuf_<level>_, clkbuf_leaf_),
    # whose levels the tree builder balanced.
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] &&
          ![regexp {^clkbuf_([0-9]|leaf)} [$inst getName]] && ![string match macro_clock_root_* [$inst getName]]} {
        lappend waiting $inst
      }
    }
  }
}
foreach entry $collapse_log {
  puts [format "stage taken out: %-9s %-32s drives the loads of %s (%s)" {*}$entry]
}

# ---------------------------------------------------------------- far sinks
# The clustering can hang a register on a leaf far from it: on run main15's
# tree, u_clocks.half_rst sat 104 um from its clk_half leaf buffer, with no
# other leaf of that tree within 52 um, and came 31 ps after the leaf's
# other registers, the latest register of clk_half; it set the crossing
# skew against clk_core and with it the core trunk. In the divided trees,
# a register more than 60 um from its leaf buffer gets a leaf buffer of its
# own beside it, driven from the nearest buffer above the leaves of the same
# ungated tree; the early-branch trunks below then set its arrival.
proc inner_tree_buffers {root} {
  set found {}
  set waiting [list $root]
  while {[llength $waiting]} {
    set waiting [lassign $waiting inst]
    lappend found $inst
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]] &&
          ![string match clkbuf_leaf_* [$load getName]] && ![string match macro_clock_root_* [$load getName]]} {
        lappend waiting $load
      }
    }
  }
  return $found
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

set far_master [$db findMaster BUFx4f_ASAP7_75t_SL]
set far_log    {}
foreach domain {clk_half clk_qtr} {
  set inner  [inner_tree_buffers [sta::sta_to_db_inst $root_driver($domain)]]
  set leaves {}
  foreach inst $inner {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
        lappend leaves [$iterm getInst]
      }
    }
  }
  foreach leaf $leaves {
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      set sink [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match SDFH* [[$sink getMaster] getName]]} continue
      set far [distance $leaf $sink]
      if {$far <= 60.0} continue
      set nearest  ""
      set shortest 1e9
      foreach inst $inner {
        set d [distance $inst $sink]
        if {$d < $shortest} {
          set nearest  $inst
          set shortest $d
        }
      }
      set index  [llength $far_log]
      set buffer [odb::dbInst_create $block $far_master clkbuf_leaf_far_$index]
      set location [$sink getLocation]
      $buffer setLocation [lindex $location 0] [expr {[lindex $location 1] + [$site getHeight]}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block clknet_leaf_far_$index]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [[$nearest findITerm Y] getNet]
      [$buffer findITerm Y] connect $net
      $iterm disconnect
      $iterm connect $net
      lappend far_log [list [$sink getName] [$leaf getName] $far [$nearest getName] $shortest]
    }
  }
}
foreach entry $far_log {
  puts [format "far sink %s: %s at %.1f um, now on a leaf of its own under %s at %.1f um" {*}$entry]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------- arrivals
# With two corners in one session, OpenSTA mixes the corners in a divided
# clock's latency up to its divider: the slow corner's early latency and the
# fast corner's late latency are wrong. Balancing therefore reads the late
# arrival at SS and the early arrival at FF.
proc clock_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach {side corner} {max slow min fast} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\S+ (\\S+) \\^ \\(clock prop\\)" [$path tag] -> clock]} {
        dict set found $clock $corner [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  return $found
}

# The arrivals at one clock pin, of its one clock.
proc pin_arrival {pin_name} {
  dict get [lindex [dict values [clock_arrivals [get_pins $pin_name]]] 0]
}

# skip: a dict whose keys are the registers left out (the dividers by
# default).
proc domain_arrivals {{skip ""}} {
  if {$skip eq ""} {
    set skip $::divider_set
  }
  sta::worst_slack_cmd max
  set result {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [$pin instance]
    if {![string match SDFH* [[$inst cell] name]]} continue
    if {[dict exists $skip [[sta::sta_to_db_inst $inst] getName]]} continue
    dict for {clock corners} [clock_arrivals $pin] {
      dict for {corner time} $corners {
        dict lappend result $clock,$corner $time
      }
    }
  }
  return $result
}

proc domain_means {{skip ""}} {
  dict map {key values} [domain_arrivals $skip] {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
  }
}

set divider_names [lmap domain {clk_half clk_qtr} {$divider($domain) getName}]
set divider_set   [dict create]
foreach name $divider_names {
  dict set divider_set $name 1
}

# ---------------------------------------------------------------- trunk delays
# Every divided clock carries the divider register and its inverter, which
# do not scale like the buffer tree between SS and FF. A trunk ahead of a tree
# therefore grows one buffer at a time, an LVT or an RVT one in two sizes,
# whichever leaves the smaller error at both corners. FF errors count
# double, as FF delays are about half as long. The delays below are first
# guesses, replaced by what each insertion measures.
set trunk_cells   {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set unit_delay(BUFx4_ASAP7_75t_L) {24 13}
set unit_delay(BUFx4_ASAP7_75t_R) {30 14}
set unit_delay(BUFx2_ASAP7_75t_L) {14 8}
set unit_delay(BUFx2_ASAP7_75t_R) {17 8}
set trunk_log     {}

# Grows a trunk ahead of each of load_pins until the quantity that measure
# returns ({slow ps fast ps}) reaches the targets, and never beyond ceiling
# at SS. The buffers go beside the core multiplexer.
proc grow_trunk {name load_pins measure target_slow target_fast {ceiling 1e9}} {
  global unit_delay trunk_cells trunk_log
  set now [{*}$measure]
  set index 0
  while 1 {
    set need_slow [expr {$target_slow - [dict get $now slow]}]
    set need_fast [expr {$target_fast - [dict get $now fast]}]
    set best ""
    set best_error [expr {max(abs($need_slow), 2 * abs($need_fast))}]
    foreach cell $trunk_cells {
      lassign $unit_delay($cell) slow fast
      if {[dict get $now slow] + $slow > $ceiling} continue
      set error [expr {max(abs($need_slow - $slow), 2 * abs($need_fast - $fast))}]
      if {$error < $best_error} {
        set best $cell
        set best_error $error
      }
    }
    if {$best eq ""} {
      return
    }
    set count 0
    set location [$::root_mux(clk_core) getLocation]
    foreach load_pin $load_pins {
      insert_buffer -buffer_cell $best -buffer_name clock_trunk_${name}_${index}_$count -load_pins [get_pins $load_pin] \
        -location [list [microns [lindex $location 0]] [microns [expr {[lindex $location 1] + [$::site getHeight]}]]]
      incr count
    }
    set before $now
    set now [{*}$measure]
    set unit_delay($best) [list [expr {[dict get $now slow] - [dict get $before slow]}] \
      [expr {[dict get $now fast] - [dict get $before fast]}]]
    lappend trunk_log [list $name $best {*}$unit_delay($best)]
    puts [format "trunk %-14s %-20s %6.1f %6.1f ps" $name $best {*}$unit_delay($best)]
    incr index
  }
}

proc register_mean {domain {skip ""}} {
  set means [domain_means $skip]
  dict create slow [dict get $means $domain,slow] fast [dict get $means $domain,fast]
}

# The gearbox's slot registers are clk_core registers whose own trunks
# (below) set them to the clk_half subport registers that capture them, so
# the core trunk is set on the other clk_core registers.
set slot_gates        {}
set slot_registers    {}
set subport_registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_reader.u_gearbox.g_stream*.u_gate.u_cell} $name]} {
    lappend slot_gates $inst
  } elseif {[string match {u_reader.u_gearbox.g_stream*slot_q*} $name]} {
    lappend slot_registers $inst
  } elseif {[string match {u_reader.u_gearbox.g_subport*data_q*} $name]} {
    lappend subport_registers $inst
  }
}
if {![llength $slot_gates] || ![llength $slot_registers] || ![llength $subport_registers]} {
  error "gearbox slot clocks: [llength $slot_gates] gates, [llength $slot_registers] slot and [llength $subport_registers] subport registers"
}
set rest_skip $divider_set
foreach inst $slot_registers {
  dict set rest_skip [$inst getName] 1
}

# The core trunk sets the clk_core mean late enough that the latest divided
# register comes within 70 ps (at SS, late arrivals, which read about 5% over
# the midway arrivals that the 80 ps limit is judged on) of the earliest
# clk_core register, and no later than the latest divided clock's mean. The
# 350 ps insertion limit is not reached by the clk_core tree itself at SS,
# so it sets no trunk. Divided trees still early are then delayed to the
# clk_core mean.
set arrivals    [domain_arrivals $rest_skip]
set means       [domain_means $rest_skip]
set skew_target [expr {1.05 * 70.0}]
set core_below  [expr {[dict get $means clk_core,slow] - [tcl::mathfunc::min {*}[dict get $arrivals clk_core,slow]]}]

set latest clk_half
if {[dict get $means clk_qtr,slow] > [dict get $means clk_half,slow]} {
  set latest clk_qtr
}
set divided_max [tcl::mathfunc::max {*}[dict get $arrivals $latest,slow]]
set balanced    [dict get $means $latest,slow]
set crossing    [expr {$divided_max - $skew_target + $core_below}]
set core_slow   [expr {min($balanced, $crossing)}]
puts [format "core target %.1f ps: balanced %.1f, crossing %.1f, now %.1f" \
  $core_slow $balanced $crossing [dict get $means clk_core,slow]]
set short     [expr {[dict get $means $latest,slow] - $core_slow}]
set core_fast [expr {[dict get $means $latest,fast] - $short * [dict get $means clk_core,fast] / [dict get $means clk_core,slow]}]
if {$core_slow > [dict get $means clk_core,slow]} {
  grow_trunk clk_core [sta::get_full_name $root_driver(clk_core)]/A [list register_mean clk_core $rest_skip] \
    $core_slow $core_fast $balanced
}
set means [domain_means $rest_skip]
foreach domain {clk_half clk_qtr} {
  if {[dict get $means $domain,slow] < [dict get $means clk_core,slow]} {
    grow_trunk $domain [sta::get_full_name $root_driver($domain)]/A [list register_mean $domain $rest_skip] \
      [dict get $means clk_core,slow] [dict get $means clk_core,fast]
  }
}

# ---------------------------------------------------------------- early branches
# A leaf that hangs high in a divided tree clocks its registers early: on
# run main15's clk_half tree, ten gearbox registers near the tree's root
# came 55 ps before the domain's mean, which set clk_half's skew. The skew
# stage after routing leaves the divided branches alone, so here each
# divided leaf whose registers' mean is more than 20 ps under its domain's
# mean at SS gets a trunk of its own ahead of it, to the domain's mean.
#
# Grows a trunk ahead of each load pin (one per group of registers) until
# the mean arrival of its registers meets the targets, one buffer a round
# from cells, FF errors counting double, and never beyond ceiling at SS. Each round reads every group once
# and takes the delays that the last round's buffers added, averaged by
# cell. Returns the number of buffers.
proc grow_branch_trunks {name load_pins groups target_slow target_fast cells {ceiling 1e9}} {
  global unit_delay trunk_log
  set added 0
  for {set round 0} {$round < 10} {incr round} {
    sta::worst_slack_cmd max
    set deltas {}
    foreach load_pin $load_pins registers $groups {
      set now($load_pin) [arrival_mean $registers]
      if {[info exists last_cell($load_pin)]} {
        dict lappend deltas $last_cell($load_pin) [list \
          [expr {[dict get $now($load_pin) slow] - [dict get $last_mean($load_pin) slow]}] \
          [expr {[dict get $now($load_pin) fast] - [dict get $last_mean($load_pin) fast]}]]
        unset last_cell($load_pin)
      }
    }
    dict for {cell pairs} $deltas {
      set slow [expr {[tcl::mathop::+ {*}[lmap pair $pairs {lindex $pair 0}]] / [llength $pairs]}]
      set fast [expr {[tcl::mathop::+ {*}[lmap pair $pairs {lindex $pair 1}]] / [llength $pairs]}]
      set unit_delay($cell) [list $slow $fast]
      lappend trunk_log [list $name $cell $slow $fast]
      puts [format "trunk %s round %d %-20s %3d loads %6.1f %6.1f ps" $name $round $cell [llength $pairs] $slow $fast]
    }
    set placed 0
    foreach load_pin $load_pins {
      set need_slow  [expr {$target_slow - [dict get $now($load_pin) slow]}]
      set need_fast  [expr {$target_fast - [dict get $now($load_pin) fast]}]
      set best       ""
      set best_error [expr {max(abs($need_slow), 2 * abs($need_fast))}]
      foreach cell $cells {
        lassign $unit_delay($cell) slow fast
        if {[dict get $now($load_pin) slow] + $slow > $ceiling} continue
        set error [expr {max(abs($need_slow - $slow), 2 * abs($need_fast - $fast))}]
        if {$error < $best_error} {
          set best       $cell
          set best_error $error
        }
      }
      if {$best eq ""} continue
      set location [[[sta::sta_to_db_pin [get_pins $load_pin]] getInst] getLocation]
      insert_buffer -buffer_cell $best -buffer_name clock_trunk_${name}_${round}_$placed \
        -load_pins [get_pins $load_pin] \
        -location [list [microns [lindex $location 0]] [microns [expr {[lindex $location 1] + [$::site getHeight]}]]]
      set last_cell($load_pin) $best
      set last_mean($load_pin) $now($load_pin)
      incr placed
    }
    incr added $placed
    if {!$placed} break
  }
  return $added
}

# The mean clock arrival of registers, on the timer's present arrivals.
proc arrival_mean {registers} {
  set sums {slow 0.0 fast 0.0}
  foreach register $registers {
    dict for {corner time} [pin_arrival [$register getName]/CLK] {
      dict set sums $corner [expr {[dict get $sums $corner] + $time}]
    }
  }
  dict map {corner sum} $sums {expr {$sum / [llength $registers]}}
}

proc leaf_registers {leaf} {
  lmap iterm [[[$leaf findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set inst
  }
}

set leaf_buffers [lmap inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set inst
}]
set branch_cells {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set means [domain_means $rest_skip]
set early_log {}
sta::worst_slack_cmd max
foreach domain {clk_half clk_qtr} {
  set pins   {}
  set groups {}
  foreach leaf $leaf_buffers {
    set registers [leaf_registers $leaf]
    if {![llength $registers]} continue
    set clock [lindex [dict keys [clock_arrivals [get_pins [[lindex $registers 0] getName]/CLK]]] 0]
    if {$clock ne $domain} continue
    set mean [arrival_mean $registers]
    if {[dict get $mean slow] >= [dict get $means $domain,slow] - 20.0} continue
    lappend pins   [$leaf getName]/A
    lappend groups $registers
    lappend early_log [list $domain [$leaf getName] [llength $registers] [dict get $mean slow] [dict get $mean fast]]
  }
  if {[llength $pins]} {
    grow_branch_trunks early_$domain $pins $groups \
      [dict get $means $domain,slow] [dict get $means $domain,fast] $branch_cells
  }
}
foreach entry $early_log {
  puts [format "early branch %-9s %-40s %3d registers at %6.1f %6.1f ps" {*}$entry]
}

# ---------------------------------------------------------------- macro clocks
# The macros need 50 ps of hold on every input at every corner. Their clock
# pins arrive ahead of the registers that talk to them, which meets that
# without hold buffers. A lead of 60 ps at SS shrinks to about 30 ps at FF,
# too little against 50 ps of hold and 10 ps of uncertainty, so the lead is
# set at FF to 45 ps, which is about 85 ps at SS. The trunk of each macro
# tree is set from the mean over the domain's macros.
set macro_lead_fast 45.0

# Registers behind the given pins through combinational cells (fan-in), or
# ahead of them (fan-out).
proc registers_near {iterms direction {depth 6}} {
  set found {}
  if {$depth == 0} {
    return $found
  }
  foreach iterm $iterms {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {$direction eq "in"} {
      set next [driver_of $net]
      if {$next eq "NULL"} continue
      set next [list $next]
    } else {
      set next [lmap load [$net getITerms] {if {![$load isInputSignal]} continue; set load}]
    }
    foreach other $next {
      set inst [$other getInst]
      set master [$inst getMaster]
      if {[string match SDFH* [$master getName]]} {
        lappend found $inst
      } elseif {![$master isBlock] && ![string match TIE* [$master getName]]} {
        set pins [lmap pin [$inst getITerms] {
          if {[$pin getSigType] ne "SIGNAL"} continue
          if {$direction eq "in" ? ![$pin isInputSignal] : ![$pin isOutputSignal]} continue
          set pin
        }]
        lappend found {*}[registers_near $pins $direction [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

# The macro pins of one port share the letter of its clock pin (wclk, rclk).
proc interface_registers {gate} {
  set macro      [macro_of $gate]
  set clock_pin  [[lindex [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $macro} continue; set iterm}] 0] getMTerm]
  set port       [string index [$clock_pin getName] 0]
  set inputs     [list [$gate findITerm ENA]]
  set outputs    {}
  foreach iterm [$macro getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[string index $name 0] ne $port || $name eq [$clock_pin getName]} continue
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  lsort -unique [concat [registers_near $inputs in] [registers_near $outputs out]]
}

proc macro_pin_of {gate} {
  set macro [macro_of $gate]
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $macro} {
      return [$macro getName]/[[$iterm getMTerm] getName]
    }
  }
}

proc macro_mean {domain} {
  sta::worst_slack_cmd max
  set sums {slow 0.0 fast 0.0}
  foreach gate $::macro_gates($domain) {
    dict for {corner time} [pin_arrival [macro_pin_of $gate]] {
      dict set sums $corner [expr {[dict get $sums $corner] + $time}]
    }
  }
  dict map {corner sum} $sums {expr {$sum / [llength $::macro_gates($domain)]}}
}

sta::worst_slack_cmd max
set tap_log {}
foreach domain {clk_core clk_half} {
  if {![llength $macro_gates($domain)]} continue
  set reference {slow 0.0 fast 0.0}
  foreach gate $macro_gates($domain) {
    set registers [interface_registers $gate]
    if {![llength $registers]} {
      error "clock gate [$gate getName] has no interface registers"
    }
    foreach corner {slow fast} {
      set sum 0.0
      foreach register $registers {
        set sum [expr {$sum + [dict get [pin_arrival [$register getName]/CLK] $corner]}]
      }
      set gate_reference($gate,$corner) [expr {$sum / [llength $registers]}]
      dict set reference $corner [expr {[dict get $reference $corner] + $gate_reference($gate,$corner) / [llength $macro_gates($domain)]}]
    }
  }
  set lead_slow [expr {$macro_lead_fast * [dict get $reference slow] / [dict get $reference fast]}]
  grow_trunk macro_$domain [$macro_root($domain) getName]/A [list macro_mean $domain] \
    [expr {[dict get $reference slow] - $lead_slow}] [expr {[dict get $reference fast] - $macro_lead_fast}]

  sta::worst_slack_cmd max
  foreach gate $macro_gates($domain) {
    set arrival [pin_arrival [macro_pin_of $gate]]
    lappend tap_log [list [$gate getName] $domain \
      [expr {$gate_reference($gate,slow) - [dict get $arrival slow]}] \
      [expr {$gate_reference($gate,fast) - [dict get $arrival fast]}]]
  }
}

# ---------------------------------------------------------------- scan clock
# In shift mode every root multiplexer passes scan_clk, and the divided
# trees lose the divider path that the core trunk was matched to. The same
# delay, of the same cell kinds, goes into scan_clk ahead of the divided
# multiplexers, so the domains stay balanced for capture in shift mode too.
sta::worst_slack_cmd max
set core_root_slow [dict get [pin_arrival [$root_mux(clk_core) getName]/Y] slow]
set scan_log {}
foreach domain {clk_half clk_qtr} {
  set overhead [expr {[dict get [pin_arrival [$root_mux($domain) getName]/Y] slow] - $core_root_slow}]
  set scan_delay 0.0
  set index 0
  set select_pin [get_pins [$root_mux($domain) getName]/B1]
  while {$scan_delay + [lindex $unit_delay(BUFx4_ASAP7_75t_R) 0] / 2 < $overhead} {
    set cell [lindex $trunk_cells [expr {$index % 2}]]
    insert_buffer -buffer_cell $cell -buffer_name scan_clock_${domain}_$index \
      -load_pins $select_pin -location [beside_root $domain]
    set scan_delay [expr {$scan_delay + [lindex $unit_delay($cell) 0]}]
    incr index
  }
  lappend scan_log [list $domain $overhead $scan_delay $index]
}

# ---------------------------------------------------------------- gearbox slot clocks
# The gearbox's slot registers hang on gated clk_core subtrees, whose gates
# sit on the shallow tree that the tree builder gives clk_core's gates, and
# the clk_half subport registers that capture them sit later: on run
# main15's first tree they met 35 ps apart at FF on average and up to 91 ps,
# and hold repair put some 7,000 buffers on those crossings along the east
# edge, which global routing could not carry. Each slot clock gate gets a
# trunk of its own, of LVT buffers, whose delay grows from FF to SS in about
# the ratio of the subport registers' arrivals, until the mean arrival of
# its registers meets the subport registers' mean at both corners, and
# comes no later than 6 ps under that mean at SS. The slot registers are
# clk_core's latest, so a later slot clock adds to clk_core's insertion and
# skew; on run main15's placement, without the 6 ps, they reached 406.0 ps
# at SS in the tree stage's clock report, and the 6 ps cost about 3 ps of
# hold at FF on the crossing. One trunk for all gates (run main15) left the
# gates' means 33 ps apart at SS, and the latest of them set clk_core's
# insertion.
proc gate_registers {gate} {
  set found {}
  set waiting [list [[$gate findITerm GCLK] getNet]]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend found $inst
      } elseif {[string match BUF* $master]} {
        lappend waiting [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc group_mean {registers} {
  sta::worst_slack_cmd max
  arrival_mean $registers
}

foreach gate $slot_gates {
  set gate_registers($gate) [gate_registers $gate]
  if {![llength $gate_registers($gate)]} {
    error "slot clock gate [$gate getName] drives no register"
  }
}
set subport_mean [group_mean $subport_registers]
set slot_before  [group_mean $slot_registers]
set target_slow  [dict get $subport_mean slow]
set target_fast  [dict get $subport_mean fast]
set slot_buffers [grow_branch_trunks slot [lmap gate $slot_gates {string cat [$gate getName] /CLK}] \
  [lmap gate $slot_gates {set gate_registers($gate)}] $target_slow $target_fast $branch_cells [expr {$target_slow - 6.0}]]
set slot_after [group_mean $slot_registers]
set gate_means [lmap gate $slot_gates {arrival_mean $gate_registers($gate)}]
set slot_log [list [dict get $subport_mean slow] [dict get $subport_mean fast] \
  [dict get $slot_before slow] [dict get $slot_before fast] [dict get $slot_after slow] [dict get $slot_after fast]]
set gate_spread [list $slot_buffers \
  [tcl::mathfunc::min {*}[lmap m $gate_means {dict get $m slow}]] [tcl::mathfunc::max {*}[lmap m $gate_means {dict get $m slow}]] \
  [tcl::mathfunc::min {*}[lmap m $gate_means {dict get $m fast}]] [tcl::mathfunc::max {*}[lmap m $gate_means {dict get $m fast}]]]

# ---------------------------------------------------------------- legalize
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- report
set report [open $reports_dir/4_1_cts.rpt w]
puts $report "Clock trees of kimzeyite_ing, func mode, placement parasitics"
puts $report "\nTrunk buffers (delay added at SS late and FF early, ps)"
foreach entry $trunk_log {
  puts $report [format "  %-9s %-20s %6.1f %6.1f" {*}$entry]
}
puts $report "\nScan clock delay ahead of the divided multiplexers (ps at SS)"
foreach entry $scan_log {
  puts $report [format "  %-9s divider path %6.1f  scan delay %6.1f  buffers %d" {*}$entry]
}
puts $report "\nGearbox slot registers against the subport registers (mean, SS late and FF early, ps)"
puts $report [format "  subport %6.1f %6.1f  slot before %6.1f %6.1f  slot after %6.1f %6.1f" {*}$slot_log]
puts $report [format "  %d trunk buffers; gate means after, SS %6.1f to %6.1f, FF %6.1f to %6.1f" {*}$gate_spread]
puts $report "\nMacro clock lead over the interface registers (SS late, FF early, ps)"
foreach entry $tap_log {
  puts $report [format "  %-48s %-9s %6.1f %6.1f" {*}$entry]
}
puts $report "\nRegister clock arrivals (SS late, FF early, ps)"
dict for {key values} [domain_arrivals] {
  puts $report [format "  %-15s %6d  min %6.1f  mean %6.1f  max %6.1f" $key [llength $values] \
    [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}
close $report

write_db $results_dir/4_1_cts.odb
