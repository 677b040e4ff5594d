# ============================================================================
# eco_swap.tcl : threshold swaps on a routed database, no new wires
# ============================================================================
# After a route pass, setup at SS can miss again where a hold pass at FF,
# which sees no SS slack, put hold buffers on a path, and hold at FF can
# miss where the new wires moved a clock or a data arrival. A cell that
# takes another threshold voltage keeps footprint and pins, so the routed
# wires stand.
#
# SWAP_PASS=slow: extract the routed database, then swap the LVT cells of
# failing setup paths at SS to SLVT, round by round, hold buffers left as
# they are. SWAP_PASS=fast: apply those swaps to the routed database, time
# hold at FF on the same parasitics, and give back their LVT cell to
# swapped cells on any path that then misses hold. Cells on paths that
# still miss hold then take their next higher threshold voltage.
#
# SWAP_ROUND=eco works on the ECO's rerouted block, SWAP_ROUND=final on the
# final resize round's block.

source flow/eco_nets.tcl

set swap_pass $::env(SWAP_PASS)
set swap_round $::env(SWAP_ROUND)
set corner    [dict get {slow slow fast fast} $swap_pass]
# Both passes read the routed database. Extraction orders the wires of
# the session's database and drops the router's patch rectangles (3,788
# were left of 329,656 in run main8's DEF, and 25 database shapes were
# missing from the GDS), so the slow pass's database is kept only for the
# record, and the fast pass applies the list of swaps to the input itself.
set round_files [dict create \
  eco   {5_eco       5_7_swap_slow  5_8_swap_fast  5_7_swapped_cells} \
  final {5_11_resize 5_12_swap_slow 5_12_swap      5_12_swapped_cells}]
if {![dict exists $round_files $swap_round]} {
  error "unknown SWAP_ROUND $swap_round"
}
lassign [dict get $round_files $swap_round] input slow_output fast_output swapped_stem
set output       [dict get [list slow $slow_output fast $fast_output] $swap_pass]
set spef         $results_dir/$input.spef
set swapped_file $results_dir/$swapped_stem.txt

read_corner $corner
read_db $results_dir/$input.odb
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set db    [ord::get_db]
if {$swap_pass eq "slow"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef
set ::clock_tree_built 1
read_constraints $func_sdc

# The cells on the failing paths of one side, as database instances.
proc failing_path_insts {side} {
  set insts [dict create]
  foreach path_end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 20000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL"} {
        dict set insts $inst 1
      }
    }
  }
  dict keys $insts
}

set lines [list "Threshold swaps on $input at $corner, func mode, extracted parasitics" [session_slack before]]

if {$swap_pass eq "slow"} {
  set cells 0
  set slvt  0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  # The SLVT share stays within 20% of the cells, under the
  # specification's 25%.
  set room    [expr {int(0.20 * $cells) - $slvt}]
  set swapped {}
  for {set round 0} {$round < 12 && [llength $swapped] < $room} {incr round} {
    set found 0
    foreach inst [failing_path_insts max] {
      set master [[$inst getMaster] getName]
      if {[string match hold* [$inst getName]] || [string match ICG* $master]} continue
      if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} continue
      set twin [$db findMaster $twin]
      if {$twin eq "NULL" || [llength $swapped] >= $room} continue
      $inst swapMaster $twin
      lappend swapped [$inst getName]
      incr found
    }
    if {!$found} break
  }
  lappend lines [format "  SLVT swaps %d in %d rounds, SLVT share %.1f%% of %d cells" [llength $swapped] $round \
    [expr {100.0 * ($slvt + [llength $swapped]) / $cells}] $cells]
  set stream [open $swapped_file w]
  puts $stream [join $swapped \n]
  close $stream
} else {
  # The slow pass's swaps are applied first. Swapped cells on paths that
  # miss hold at FF then go back to LVT, round by round, until hold is met
  # or no swapped cell is left on a failing path.
  set stream [open $swapped_file]
  set swapped [dict create]
  foreach name [split [string trim [read $stream]] \n] {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {_ASAP7_75t_SL} twin]} {
      error "swap list names $name, which is not an LVT cell of $input"
    }
    $inst swapMaster [$db findMaster $twin]
    dict set swapped $name 1
  }
  close $stream
  lappend lines "  swaps of the slow pass applied: [dict size $swapped]" [session_slack "after swaps"]
  set returned 0
  for {set round 0} {$round < 12} {incr round} {
    set found 0
    foreach inst [failing_path_insts min] {
      if {![dict exists $swapped [$inst getName]]} continue
      regsub {_ASAP7_75t_SL$} [[$inst getMaster] getName] {_ASAP7_75t_L} twin
      $inst swapMaster [$db findMaster $twin]
      dict unset swapped [$inst getName]
      incr returned
      incr found
    }
    if {!$found} break
  }
  lappend lines "  swapped cells given back to LVT for hold: $returned"

  # Hold misses left after the give-backs. Each combinational cell on such
  # a path goes from SLVT to LVT or from LVT to RVT, if its setup slack at
  # FF is 600 ps or more: paths take about half their SS delay at FF, so
  # that leaves SS setup untouched.
  set raised {}
  for {set round 0} {$round < 6} {incr round} {
    set found 0
    foreach inst [failing_path_insts min] {
      set master [[$inst getMaster] getName]
      if {[$inst isBlock] || [string match ICG* $master] || [string match *DF* $master]} continue
      set output_pin [lindex [lmap iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue; set iterm}] 0]
      if {$output_pin eq "" || [[$output_pin getNet] getSigType] eq "CLOCK"} continue
      set setup [get_property [get_pins [$inst getName]/[[$output_pin getMTerm] getName]] slack_max]
      if {$setup ne "INF" && $setup < 600.0} continue
      if {![regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin] && ![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin]} continue
      set twin [$db findMaster $twin]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      lappend raised [$inst getName]
      incr found
    }
    if {!$found} break
  }
  lappend lines "  cells raised a threshold voltage for hold: [llength $raised] [join $raised " "]"
}

# The timer keeps worst and total slack incrementally, and after master
# swaps its worst setup slack can go stale (run main15's record, section
# 5), so arrivals are computed afresh for the last line.
sta::arrivals_invalid
lappend lines [session_slack after]
write_pass $lines $output
