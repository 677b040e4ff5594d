# ============================================================================
# clock_report.tcl : insertion delay, skew and crossing skew per corner
# ============================================================================

source flow/common.tcl
source flow/corner.tcl
set_thread_count 4
suppress_message STA 1212
suppress_message STA 1140
suppress_message STA 1111
suppress_message ORD 2056

set corner   $::env(CORNER)
set database [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "$results_dir/6_final.odb"}]
set stem     [expr {[info exists ::env(CLOCK_STEM)] ? $::env(CLOCK_STEM) : "clock_$corner"}]

# ---------------------------------------------------------------- targets
# Insertion is judged on the latest register of each clock, skew on the
# spread of a clock's registers and on every crossing register pair.
set insertion_limit [dict create clk_core 350.0 clk_half 420.0 clk_qtr 420.0]
set skew_limit      80.0

# Port registers: the flip-flops that capture an input port through logic,
# or launch into an output port. The constraints count port budgets from a
# clock's mean arrival at its registers, so each port register must sit
# near that mean: within 5% of its clock's period or 30 ps, whichever is
# more, as the sign-off clocks check asks of ASAP7 blocks (its port_skew
# item). The clocks check needs the sign-off command's constraint audit,
# about three hours on the final database, so this report gives the same
# figure at every stage and on every run where the audit is not run.
set clock_period [dict create clk_core 1000.0 clk_half 2000.0 clk_qtr 4000.0]

# ---------------------------------------------------------------- design
read_corner $corner
read_db $database
set block [ord::get_db_block]
source $platform_dir/setRC.tcl

# ---------------------------------------------------------------- port registers
# Found in the netlist: forward from each input port through combinational
# cells to flip-flop D inputs, and back from each output port to the
# flip-flops that drive it. Clock ports, ports held by case analysis in func
# mode and scan paths (SI, SE) are left out; macros and clock gates end a
# trace.
proc ends_trace {master} {
  expr {[$master isBlock] || [string match TIE* [$master getName]] || [string match ICG* [$master getName]]}
}
# Forward (downstream) the pins entered are inputs and a register counts at
# its D pin; backward (upstream) they are outputs and any register counts.
proc trace_registers {net direction} {
  lassign [dict get {forward {isInputSignal isOutputSignal} backward {isOutputSignal isInputSignal}} $direction] entered left
  set found {}
  set waiting [list $net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {[info exists seen($net)]} continue
    set seen($net) 1
    foreach iterm [$net getITerms] {
      if {![$iterm $entered]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[string match SDFH* [$master getName]]} {
        if {$direction eq "backward" || [[$iterm getMTerm] getName] eq "D"} {
          lappend found [$inst getName]
        }
      } elseif {![ends_trace $master]} {
        foreach next [$inst getITerms] {
          if {[$next $left] && [$next getNet] ne "NULL"} {
            lappend waiting [$next getNet]
          }
        }
      }
    }
  }
  lsort -unique $found
}

set skipped_ports {clk_core scan_clk scan_mode scan_en}
set port_registers [dict create]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net  [$bterm getNet]
  if {$port in $skipped_ports || [string match scan_* $port] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set found [trace_registers $net [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]]
  foreach name $found {
    dict lappend port_registers $name $port
  }
}

# A bad input for the port register check: CLOCK_FAULT=1 moves the clock
# pin of one clk_core port register to the clock root, where the dividers
# sat before div_sync was registered. The report must then fail.
if {[info exists ::env(CLOCK_FAULT)] && $::env(CLOCK_FAULT) eq "1"} {
  set root_net [[[$block findInst u_clocks.u_core_mux.u_cell] findITerm Y] getNet]
  foreach name [lsort [dict keys $port_registers]] {
    if {[string match u_intake* $name]} {
      set clock_pin [[$block findInst $name] findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $root_net
      puts "CLOCK_FAULT: clock pin of $name moved to [$root_net getName]"
      break
    }
  }
}

# Routed nets are extracted, placed ones estimated.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# The extracted values reach the timer through a SPEF file, which is kept
# beside the database.
if {$routed} {
  set spef $results_dir/[file rootname [file tail $database]].spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set ::clock_tree_built 1
read_constraints $func_sdc
sta::worst_slack_cmd max

# ---------------------------------------------------------------- register arrivals
# The arrival of each register's rising clock edge, midway between early and
# late. The dividers are clocked at the root and are no sinks of the trees.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set dividers {}
foreach name {u_clocks.u_half_buf.u_cell u_clocks.u_qtr_buf.u_cell} {
  set net [[[$block findInst $name] findITerm A] getNet]
  while 1 {
    set inst [[driver_of $net] getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} break
    set net [[$inst getFirstInput] getNet]
  }
  lappend dividers [$inst getName]
}

proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        dict lappend times $clock [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  dict map {clock values} $times {expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}}
}

set clocks [dict keys $insertion_limit]
foreach clock $clocks {
  set arrivals($clock) {}
}
foreach pin [sta::all_registers -clock_pins] {
  set inst [$pin instance]
  set name [[sta::sta_to_db_inst $inst] getName]
  if {$name in $dividers} {
    set divider_pin($name) $pin
  }
  if {![string match SDFH* [[$inst cell] name]] || $name in $dividers} continue
  dict for {clock time} [clock_arrival $pin] {
    if {$clock ni $clocks} continue
    set register_clock($name) $clock
    set register_arrival($name) $time
    lappend arrivals($clock) $time
  }
}

# ---------------------------------------------------------------- crossing pairs
# Launching registers are found behind each register's data input through
# combinational cells. Cones are shared between nets, so each is traced once.
proc launch_registers {net} {
  if {[info exists ::cone($net)]} {
    return $::cone($net)
  }
  set ::cone($net) {}
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst   [$driver getInst]
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    set found [list [$inst getName]]
  } elseif {[$master isBlock] || [string match TIE* [$master getName]] || [string match ICG* [$master getName]]} {
    set found {}
  } else {
    set found {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend found {*}[launch_registers [$iterm getNet]]
      }
    }
    set found [lsort -unique $found]
  }
  set ::cone($net) $found
  return $found
}

set pairs {}
foreach capture [array names register_clock] {
  set net [[[$block findInst $capture] findITerm D] getNet]
  foreach launch [launch_registers $net] {
    if {![info exists register_clock($launch)]} continue
    if {$register_clock($launch) eq $register_clock($capture)} continue
    lappend pairs [list $launch $capture $register_clock($launch) $register_clock($capture) \
      [expr {$register_arrival($capture) - $register_arrival($launch)}]]
  }
}
set pairs [lmap entry [lsort -real -decreasing -index 0 [lmap pair $pairs {
  list [expr {abs([lindex $pair 4])}] $pair
}]] {lindex $entry 1}]

# ---------------------------------------------------------------- verdicts
set failures {}

proc statistics {values} {
  list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]
}

foreach clock $clocks {
  if {![llength $arrivals($clock)]} {
    lappend failures "$clock reaches no register"
    continue
  }
  lassign [statistics $arrivals($clock)] low mean high
  if {$high > [dict get $insertion_limit $clock]} {
    lappend failures [format "%s insertion %.1f ps above %.0f ps" $clock $high [dict get $insertion_limit $clock]]
  }
  if {$high - $low > $skew_limit} {
    lappend failures [format "%s skew %.1f ps above %.0f ps" $clock [expr {$high - $low}] $skew_limit]
  }
}

set pair_groups {}
foreach pair $pairs {
  lassign $pair launch capture launch_clock capture_clock difference
  dict lappend pair_groups "$launch_clock $capture_clock" $difference
}
set crossing_misses 0
foreach pair $pairs {
  if {abs([lindex $pair 4]) > $skew_limit} {
    incr crossing_misses
  }
}
if {$crossing_misses} {
  lappend failures "$crossing_misses crossing register pairs with more than [format %.0f $skew_limit] ps of skew"
}

# Port registers against their clock's mean arrival. The dividers are no
# sinks of the trees; should one be a port register, its own arrival is
# taken.
set port_rows {}
set port_unclocked {}
dict for {name ports} $port_registers {
  if {[info exists register_clock($name)]} {
    set clock   $register_clock($name)
    set arrival $register_arrival($name)
  } else {
    set found [expr {[info exists divider_pin($name)] ? [clock_arrival $divider_pin($name)] : {}}]
    if {![dict size $found] || [lindex [dict keys $found] 0] ni $clocks} {
      lappend port_unclocked $name
      continue
    }
    set clock   [lindex [dict keys $found] 0]
    set arrival [dict get $found $clock]
  }
  lassign [statistics $arrivals($clock)] low mean high
  set limit [tcl::mathfunc::max 30.0 [expr {0.05 * [dict get $clock_period $clock]}]]
  lappend port_rows [list $name $clock $arrival [expr {$arrival - $mean}] $limit [lindex $ports 0] [llength $ports]]
}
set port_rows [lsort -real -decreasing -index 0 [lmap row $port_rows {list [expr {abs([lindex $row 3])}] $row}]]
set port_rows [lmap entry $port_rows {lindex $entry 1}]
set port_misses 0
foreach row $port_rows {
  if {abs([lindex $row 3]) > [lindex $row 4]} {
    incr port_misses
  }
}
if {![llength $port_rows]} {
  lappend failures "no port register found"
}
if {[llength $port_unclocked]} {
  lappend failures "[llength $port_unclocked] port registers without an arrival of a measured clock, first [lindex $port_unclocked 0]"
} elseif {$port_misses} {
  lappend failures "$port_misses port registers farther from their clock's mean arrival than 5% of its period or 30 ps"
}

# ---------------------------------------------------------------- reports
set csv [open $reports_dir/${stem}_crossings.csv w]
puts $csv "launch,capture,launch_clock,capture_clock,launch_arrival_ps,capture_arrival_ps,difference_ps"
foreach pair $pairs {
  lassign $pair launch capture launch_clock capture_clock difference
  puts $csv [format "%s,%s,%s,%s,%.1f,%.1f,%.1f" [string map {\\ ""} $launch] [string map {\\ ""} $capture] \
    $launch_clock $capture_clock $register_arrival($launch) $register_arrival($capture) $difference]
}
close $csv

set rst [open $reports_dir/${stem}_crossings.rst w]
puts $rst "Crossing skew at $corner"
puts $rst [string repeat = [string length "Crossing skew at $corner"]]
puts $rst ""
puts $rst "Clock arrivals are $parasitics and midway between early and late. The"
puts $rst "difference is the capture register's arrival minus the launch register's."
puts $rst "Every pair is listed in ${stem}_crossings.csv, and the pairs per clock"
puts $rst "pair are summarized below."
puts $rst ""
puts $rst ".. list-table::"
puts $rst "   :header-rows: 1"
puts $rst ""
puts $rst "   * - Launch clock"
puts $rst "     - Capture clock"
puts $rst "     - Pairs"
puts $rst "     - Least difference (ps)"
puts $rst "     - Greatest difference (ps)"
dict for {clocks_pair differences} $pair_groups {
  lassign $clocks_pair launch_clock capture_clock
  lassign [statistics $differences] low mean high
  puts $rst "   * - $launch_clock"
  puts $rst "     - $capture_clock"
  puts $rst "     - [llength $differences]"
  puts $rst "     - [format %.1f $low]"
  puts $rst "     - [format %.1f $high]"
}
puts $rst ""
puts $rst "The twenty pairs with the largest skew are listed below."
puts $rst ""
puts $rst ".. list-table::"
puts $rst "   :header-rows: 1"
puts $rst ""
puts $rst "   * - Launch register"
puts $rst "     - Capture register"
puts $rst "     - Launch clock"
puts $rst "     - Capture clock"
puts $rst "     - Difference (ps)"
foreach pair [lrange $pairs 0 19] {
  lassign $pair launch capture launch_clock capture_clock difference
  puts $rst "   * - [string map {\\ "" $ "\\$"} $launch]"
  puts $rst "     - [string map {\\ "" $ "\\$"} $capture]"
  puts $rst "     - $launch_clock"
  puts $rst "     - $capture_clock"
  puts $rst "     - [format %.1f $difference]"
}
close $rst

set report [open $reports_dir/$stem.rpt w]
puts $report "Clocks of kimzeyite_ing at $corner, func mode, [file tail $database], parasitics $parasitics"
puts $report "\nInsertion delay from the clk_core pin (ps)"
puts $report [format "  %-9s %9s %8s %8s %8s %8s %8s" clock registers min mean max skew limit]
foreach clock $clocks {
  if {![llength $arrivals($clock)]} continue
  lassign [statistics $arrivals($clock)] low mean high
  puts $report [format "  %-9s %9d %8.1f %8.1f %8.1f %8.1f %8.0f" $clock [llength $arrivals($clock)] \
    $low $mean $high [expr {$high - $low}] [dict get $insertion_limit $clock]]
}
puts $report "\nCrossing register pairs (capture minus launch arrival, ps)"
puts $report [format "  %-9s %-9s %7s %8s %8s" launch capture pairs least greatest]
dict for {clocks_pair differences} $pair_groups {
  lassign [statistics $differences] low mean high
  puts $report [format "  %-9s %-9s %7d %8.1f %8.1f" {*}$clocks_pair [llength $differences] $low $high]
}
puts $report "\nPort registers against their clock's mean arrival (ps)"
puts $report [format "  %-9s %9s %8s %8s %8s" clock registers least greatest limit]
foreach clock $clocks {
  set offsets [lmap row $port_rows {if {[lindex $row 1] ne $clock} continue; lindex $row 3}]
  if {![llength $offsets]} continue
  puts $report [format "  %-9s %9d %8.1f %8.1f %8.0f" $clock [llength $offsets] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
    [tcl::mathfunc::max 30.0 [expr {0.05 * [dict get $clock_period $clock]}]]]
}
foreach row [lrange $port_rows 0 4] {
  lassign $row name clock arrival offset limit port count
  puts $report [format "  farthest: %s (%s, port %s%s) %+.1f" [string map {\\ ""} $name] $clock $port \
    [expr {$count > 1 ? " and [expr {$count - 1}] more" : ""}] $offset]
}
puts $report "\nSlack (ps)"
foreach {side check} {max setup min hold} {
  puts $report [format "  %-5s worst %8.1f  total %10.1f" $check \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
puts $report ""
if {[llength $failures]} {
  foreach failure $failures {
    puts $report "FAIL $failure"
  }
} else {
  puts $report "PASS every clock target at $corner"
}
close $report

set stream [open $reports_dir/$stem.rpt]
puts [read $stream]
close $stream
if {[llength $failures]} {
  exit 1
}
