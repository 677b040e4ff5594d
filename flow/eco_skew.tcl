# ============================================================================
# eco_skew.tcl : useful skew by threshold swaps in the clk_core tree
# ============================================================================
# On the swapped block the worst setup paths launch on late clk_core
# branches and are captured on registers up to 90 ps earlier, and the
# earliest clk_core registers (gated gearbox subtrees) sit 97 ps below the
# latest. A tree buffer or clock gate that takes its LVT or RVT twin keeps
# footprint and pins, so the routed wires and their parasitics stand, and
# every register below it is clocked later: at SS a leaf buffer from SLVT
# to RVT adds about 23 ps, at FF about 9 ps. The passes below delay early
# registers and the capture registers of near-failing paths that way,
# without new cells or wires.
#
# SKEW_PASS=limits_func_fast, limits_shift_fast, limits_shift_slow: record
# each register's clock arrival and its hold slack (data and scan inputs,
# clock gate enables) in that mode and corner.
# SKEW_PASS=slow: choose the swaps at SS in func mode against those limits,
# with every downstream launch path timed live, and list them.
# SKEW_PASS=fast, shift_fast, shift_slow: apply the list (fast), then in
# each mode and corner give back the swaps on the clock path of any hold
# endpoint that misses.

source flow/eco_nets.tcl

set skew_pass $::env(SKEW_PASS)
set pass_setting [dict create \
  limits_func_fast  {func  fast} \
  limits_shift_fast {shift fast} \
  limits_shift_slow {shift slow} \
  slow              {func  slow} \
  fast              {func  fast} \
  shift_fast        {shift fast} \
  shift_slow        {shift slow}]
if {![dict exists $pass_setting $skew_pass]} {
  error "unknown SKEW_PASS $skew_pass"
}
lassign [dict get $pass_setting $skew_pass] mode corner

set input      5_8_swap_fast
set spef       $results_dir/$input.spef
set swap_file  $results_dir/5_9_skew_swaps.txt
set pass_input [dict get {fast 5_8_swap_fast shift_fast 5_9_skew_fast shift_slow 5_9_skew_shift_fast} \
  [expr {$skew_pass in {fast shift_fast shift_slow} ? $skew_pass : "fast"}]]
set pass_output [dict get {slow 5_9_skew_slow fast 5_9_skew_fast shift_fast 5_9_skew_shift_fast shift_slow 5_9_skew} \
  [expr {$skew_pass in {slow fast shift_fast shift_slow} ? $skew_pass : "slow"}]]

read_corner $corner
read_db $results_dir/[expr {$skew_pass in {shift_fast shift_slow} ? $pass_input : $input}].odb
source $platform_dir/setRC.tcl
read_spef $spef
set ::clock_tree_built 1
read_constraints [dict get [list func $func_sdc shift $shift_sdc] $mode]
set block [ord::get_db_block]
set db    [ord::get_db]
sta::worst_slack_cmd max

# ---------------------------------------------------------------- clock tree
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock cells between a register or clock gate and the core
# multiplexer, leaf first. The root group, trunk and the top of the
# H-tree serve every register and are left out.
set root_cells {^(clock_drive|clock_trunk|wire|clkbuf_regs_0|clkbuf_0_core|clkbuf_1_|clkbuf_2_|clkbuf_3_|macro_clock)}
# A memory macro has no CLK pin: its chains are those of every input on
# a clock net (run main14's skew stage stopped on a bank's hold miss at
# its read address before this).
proc clock_chain {inst} {
  set chain {}
  set starts [list [$inst findITerm CLK]]
  if {[lindex $starts 0] eq "NULL"} {
    set starts [lmap iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
      set iterm
    }]
  }
  foreach iterm $starts {
    while {[set net [$iterm getNet]] ne "NULL"} {
      set driver [driver_of $net]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {![string match BUF* $master] && ![string match ICG* $master]} break
      if {[regexp $::root_cells [$cell getName]]} break
      lappend chain $cell
      set iterm [expr {[string match ICG* $master] ? [$cell findITerm CLK] : [$cell findITerm A]}]
    }
  }
  return $chain
}

# Midway between early and late clk_core arrival, as the clock report
# measures it. In shift mode every tree carries scan_clk.
proc clock_arrival {pin {clock clk_core}} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
}

proc pin_slack {inst pin side} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 1e6
  }
  set slack [get_property [get_pins [$inst getName]/$pin] slack_$side]
  if {$slack eq "INF" || $slack eq "" || $slack > 1e6} {
    return 1e6
  }
  return $slack
}

# The clk_core registers, dividers aside, and the register clock gates.
set dividers {}
foreach name {u_clocks.u_half_buf.u_cell u_clocks.u_qtr_buf.u_cell} {
  set net [[[$block findInst $name] findITerm A] getNet]
  while {![string match SDFH* [[[set inst [[driver_of $net] getInst]] getMaster] getName]]} {
    set net [[$inst getFirstInput] getNet]
  }
  lappend dividers [$inst getName]
}
set sinks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && [$inst getName] ni $dividers} {
    lappend sinks $inst
  } elseif {[string match ICG* $master]} {
    lappend sinks $inst
  }
}

# Hold at a sink: its data and scan inputs, or a clock gate's enable.
proc sink_hold {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [pin_slack $inst ENA min]
  }
  expr {min([pin_slack $inst D min], [pin_slack $inst SI min])}
}

# ---------------------------------------------------------------- limits passes
if {[string match limits_* $skew_pass]} {
  sta::worst_slack_cmd min
  set stream [open $results_dir/5_9_skew_$skew_pass.csv w]
  foreach inst $sinks {
    set arrival [clock_arrival [get_pins [$inst getName]/CLK] {\S+}]
    if {$arrival eq ""} continue
    puts $stream [join [list [$inst getName] [format %.2f $arrival] [format %.2f [sink_hold $inst]]] ,]
  }
  close $stream
  exit
}

proc read_limits {pass} {
  set stream [open $::results_dir/5_9_skew_$pass.csv]
  set limits [dict create]
  foreach line [split [string trim [read $stream]] \n] {
    lassign [split $line ,] name arrival hold
    dict set limits $name [list $arrival $hold]
  }
  close $stream
  return $limits
}

# ---------------------------------------------------------------- swap pass
# Swap steps, slowest last. A step is taken only where every register below
# the cell keeps its limits.
proc slower_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base vt]} {
    return ""
  }
  set next [dict get {SL L L R R ""} $vt]
  if {$next eq ""} {
    return ""
  }
  return ${base}_ASAP7_75t_$next
}

if {$skew_pass eq "slow"} {
  # Limits of this pass, in ps. Hold margins at FF allow for the FF delay
  # of a swap, which was 0.28 to 0.38 of its SS delay on run main8 and is
  # taken as 0.40 here; the FF arrival gained is taken as 0.25 of it. The
  # mean band keeps every register, port registers among them, within 50 ps
  # of its clock's mean arrival, as the port budgets assume.
  set setup_margin   5.0
  set hold_margin    2.0
  set skew_target    76.0
  set mean_band      47.0
  set fast_share_max 0.40
  set fast_share_min 0.25
  set slew_limit     60.0

  set func_fast  [read_limits limits_func_fast]
  set shift_fast [read_limits limits_shift_fast]
  set shift_slow [read_limits limits_shift_slow]

  # Registers, their clock chains and the registers below each cell.
  array set chain {}
  array set below {}
  set registers {}
  foreach inst $sinks {
    set name [$inst getName]
    if {[clock_arrival [get_pins $name/CLK]] eq "" || ![dict exists $func_fast $name]} continue
    set chain($name) [clock_chain $inst]
    foreach cell $chain($name) {
      lappend below([$cell getName]) $inst
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend registers $inst
    }
  }

  proc register_arrivals {} {
    set result [dict create]
    foreach inst $::registers {
      dict set result [$inst getName] [clock_arrival [get_pins [$inst getName]/CLK]]
    }
    return $result
  }
  set start     [register_arrivals]
  set slow_max  [tcl::mathfunc::max {*}[dict values $start]]
  set slow_min  [tcl::mathfunc::min {*}[dict values $start]]
  set slow_mean [expr {[tcl::mathop::+ {*}[dict values $start]] / [dict size $start]}]
  set fast_values [lmap inst $registers {lindex [dict get $func_fast [$inst getName]] 0}]
  set fast_max  [tcl::mathfunc::max {*}$fast_values]
  set fast_min  [tcl::mathfunc::min {*}$fast_values]
  set fast_mean [expr {[tcl::mathop::+ {*}$fast_values] / [llength $fast_values]}]
  set slow_floor [expr {$slow_max - $skew_target}]
  set fast_floor [expr {$fast_max - $skew_target}]
  set slow_ceiling [expr {min($slow_max - 2.0, $slow_mean + $mean_band)}]
  set fast_ceiling [expr {min($fast_max - 2.0, $fast_mean + $mean_band)}]

  set lines [list "Clock skew swaps on $input at SS, func mode, extracted parasitics of $input" [session_slack before]]
  lappend lines [format "  clk_core at SS  min %6.1f  mean %6.1f  max %6.1f ps, floor %6.1f" $slow_min $slow_mean $slow_max $slow_floor]
  lappend lines [format "  clk_core at FF  min %6.1f  mean %6.1f  max %6.1f ps, floor %6.1f" $fast_min $fast_mean $fast_max $fast_floor]

  # A floor raises the registers under it only where few stand there. A
  # step takes about 4 s on a block of 180,000 cells, so a floor with
  # thousands of registers under it (a tree whose latest branch was delayed
  # on purpose, such as the gearbox slot clocks) is the tree stage's to
  # mend: the pass then serves setup alone at that corner, and the clock
  # report gives the skew.
  set floor_limit 500
  foreach side {slow fast} values [list [dict values $start] $fast_values] {
    set floor [set ${side}_floor]
    set under [llength [lmap value $values {if {$value >= $floor} continue; set value}]]
    if {$under > $floor_limit} {
      lappend lines "  [dict get {slow SS fast FF} $side] floor not applied: $under registers under it, more than $floor_limit"
      set ${side}_floor -1e9
    }
  }

  # The FF delay added below each register so far, at the low and high
  # share of the SS delay.
  array set fast_added {}
  array set slow_added {}
  foreach inst $registers {
    set fast_added([$inst getName]) {0.0 0.0}
  }

  proc launch_slack {inst} {
    pin_slack $inst QN max
  }

  proc clock_slew {inst} {
    get_property [get_pins [$inst getName]/CLK] slew_max
  }

  # What a register still needs at SS and FF: setup at its data input, or
  # the floor of either corner.
  proc register_need {inst} {
    set name [$inst getName]
    set slow_need [expr {$::setup_margin - [pin_slack $inst D max]}]
    set slow_need [expr {max($slow_need, $::slow_floor - [clock_arrival [get_pins $name/CLK]])}]
    set fast_now  [expr {[lindex [dict get $::func_fast $name] 0] + [lindex $::fast_added($name) 0]}]
    set fast_need [expr {$::fast_floor - $fast_now}]
    list $slow_need $fast_need
  }

  # Try one swap step on a cell: keep it when every register below keeps
  # its limits, else give the cell its master back.
  proc try_step {cell} {
    set old [[$cell getMaster] getName]
    set new [slower_twin $old]
    if {$new eq ""} {
      return 0
    }
    set regs [lmap inst $::below([$cell getName]) {
      if {![string match SDFH* [[$inst getMaster] getName]]} continue; set inst}]
    set gates [lmap inst $::below([$cell getName]) {
      if {![string match ICG* [[$inst getMaster] getName]]} continue; set inst}]
    set output [get_pins [$cell getName]/[expr {[string match ICG* $old] ? "GCLK" : "Y"}]]
    set cell_before [clock_arrival $output]
    set before [dict create]
    foreach inst $regs {
      dict set before [$inst getName] [list [clock_arrival [get_pins [$inst getName]/CLK]] [launch_slack $inst]]
    }
    $cell swapMaster [$::db findMaster $new]
    sta::worst_slack_cmd max
    set ok 1
    foreach inst $regs {
      set name [$inst getName]
      lassign [dict get $before $name] arrival_before slack_before
      set arrival [clock_arrival [get_pins $name/CLK]]
      set delta   [expr {$arrival - $arrival_before}]
      set fast_low  [expr {[lindex $::fast_added($name) 0] + $::fast_share_min * $delta}]
      set fast_high [expr {[lindex $::fast_added($name) 1] + $::fast_share_max * $delta}]
      set slow_total [expr {$arrival - [dict get $::start $name]}]
      if {$arrival > $::slow_ceiling ||
          [lindex [dict get $::func_fast $name] 0] + $fast_high > $::fast_ceiling ||
          [lindex [dict get $::func_fast $name] 1] - $fast_high < $::hold_margin ||
          [lindex [dict get $::shift_fast $name] 1] - $fast_high < $::hold_margin ||
          [lindex [dict get $::shift_slow $name] 1] - $slow_total < $::hold_margin ||
          [launch_slack $inst] < min($::setup_margin, $slack_before) ||
          [pin_slack $inst D min] < $::hold_margin ||
          [clock_slew $inst] > $::slew_limit} {
        set ok 0
        break
      }
      dict set before $name [list $arrival $slack_before $fast_low $fast_high]
    }
    # A clock gate's enable is held to the same hold limits, with the
    # cell's SS delay at its clock pin.
    if {$ok && [llength $gates]} {
      set delta [expr {[clock_arrival $output] - $cell_before}]
      foreach inst $gates {
        set name [$inst getName]
        if {[lindex [dict get $::func_fast $name] 1] - $::fast_share_max * $delta < $::hold_margin ||
            [lindex [dict get $::shift_fast $name] 1] - $::fast_share_max * $delta < $::hold_margin ||
            [lindex [dict get $::shift_slow $name] 1] - $delta < $::hold_margin} {
          set ok 0
          break
        }
      }
    }
    if {!$ok} {
      $cell swapMaster [$::db findMaster $old]
      sta::worst_slack_cmd max
      return 0
    }
    foreach inst $regs {
      set name [$inst getName]
      set ::fast_added($name) [lrange [dict get $before $name] 2 3]
    }
    lappend ::swaps [list [$cell getName] $old $new]
    return 1
  }

  # Registers in need, the neediest first. Each walks its clock chain from
  # the leaf up and takes the first step that holds. A cell that fails a
  # step is tried again only in the next round, since swaps below other
  # registers can lift the launch slack that stopped it.
  set swaps   {}
  for {set round 0} {$round < 8} {incr round} {
    set blocked [dict create]
    set needy {}
    foreach inst $registers {
      lassign [register_need $inst] slow_need fast_need
      if {$slow_need > 0 || $fast_need > 0} {
        lappend needy [list [expr {max($slow_need, 3 * $fast_need)}] $inst]
      }
    }
    lappend lines "  round $round: registers in need [llength $needy], swaps so far [llength $swaps]"
    if {![llength $needy]} break
    set progress 0
    foreach entry [lsort -real -decreasing -index 0 $needy] {
      set inst [lindex $entry 1]
      lassign [register_need $inst] slow_need fast_need
      if {$slow_need <= 0 && $fast_need <= 0} continue
      foreach cell $chain([$inst getName]) {
        if {[dict exists $blocked [$cell getName]]} continue
        if {[try_step $cell]} {
          incr progress
          break
        }
        dict set blocked [$cell getName] 1
      }
    }
    if {!$progress} break
  }

  set finish [register_arrivals]
  set still {}
  foreach inst $registers {
    lassign [register_need $inst] slow_need fast_need
    if {$slow_need > 0 || $fast_need > 0} {
      lappend still $inst
    }
  }
  lappend lines "  swaps [llength $swaps], registers still in need [llength $still]"
  lappend lines [format "  clk_core at SS  min %6.1f  max %6.1f ps after the swaps" \
    [tcl::mathfunc::min {*}[dict values $finish]] [tcl::mathfunc::max {*}[dict values $finish]]]
  set stream [open $swap_file w]
  puts $stream [join $swaps \n]
  close $stream
  lappend lines [session_slack after]
  write_pass $lines $pass_output
  exit
}

# ---------------------------------------------------------------- apply and give back
set lines [list "Clock skew swaps, $mode mode at $corner, extracted parasitics of $input"]
set swapped [dict create]
if {$skew_pass eq "fast"} {
  set stream [open $swap_file]
  foreach line [split [string trim [read $stream]] \n] {
    if {$line eq ""} continue
    lassign $line name old new
    set cell [$block findInst $name]
    if {$cell eq "NULL" || [[$cell getMaster] getName] ne $old} {
      error "swap list names $name as $old, which is not so in $input"
    }
    $cell swapMaster [$db findMaster $new]
    if {![dict exists $swapped $name]} {
      dict set swapped $name $old
    }
  }
  close $stream
  lappend lines "  list of the slow pass applied: [dict size $swapped] swaps"
} else {
  # The swaps still standing: cells whose master differs from the one
  # that the list first names.
  set stream [open $swap_file]
  set first [dict create]
  foreach line [split [string trim [read $stream]] \n] {
    if {$line eq ""} continue
    lassign $line name old new
    if {![dict exists $first $name]} {
      dict set first $name $old
    }
  }
  close $stream
  dict for {name old} $first {
    if {[[[$block findInst $name] getMaster] getName] ne $old} {
      dict set swapped $name $old
    }
  }
}
lappend lines [session_slack "after swaps"]

# A swapped cell on the capture clock path of a hold miss takes its
# first master back.
set returned 0
for {set round 0} {$round < 12} {incr round} {
  set found 0
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 20000 -endpoint_path_count 1] {
    set endpoint [sta::sta_to_db_inst [[$path_end pin] instance]]
    if {$endpoint eq "NULL"} continue
    foreach cell [clock_chain $endpoint] {
      if {![dict exists $swapped [$cell getName]]} continue
      $cell swapMaster [$db findMaster [dict get $swapped [$cell getName]]]
      dict unset swapped [$cell getName]
      incr returned
      incr found
    }
  }
  if {!$found} break
}
lappend lines "  swaps given back for hold: $returned, standing: [dict size $swapped]"
lappend lines [session_slack after]
write_pass $lines $pass_output
