# ============================================================================
# eco_trim.tcl : slot clock trim and last hold buffers on the final block
# ============================================================================
# The gearbox's slot registers are clk_core's latest registers on the
# routed block: routing makes them some 13 ps later at SS than the tree
# stage's estimate, and the latest slot clock gate sets clk_core's
# insertion. Each slot gate's trunk (the tree stage's LVT buffers ahead of
# the gate) takes SLVT here, which moves its registers about 4 ps earlier
# at SS for each buffer and 1 to 2 ps at FF, with no wire change. A gate
# whose latest register still comes later than the ceiling at SS loses the
# trunk buffer that drives it, where its registers' paths keep at least the
# gate floor of hold slack at FF in func and in shift mode; the buffer stays
# where they would not. Each data pin that then comes under the pin margin
# of hold slack at FF, in either mode, gets delay buffers of its own where
# setup at SS leaves room. A route pass then routes the changed nets
# globally and the whole block afresh.
#
# TRIM_PASS=slow: SS, func mode. Swap every slot trunk buffer to SLVT,
#   measure each gate's latest register, and plan the removal of the
#   driving trunk buffer of each gate over the ceiling.
# TRIM_PASS=fast: FF, func mode. Apply the plan, give back each removal
#   whose gate's registers then launch a path under the gate floor, and
#   list the data pins under the pin margin.
# TRIM_PASS=shift: FF, shift mode. The same on the func pass's plan.
# TRIM_PASS=apply: SS, func mode. Apply the plan, give each listed pin its
#   hold buffers where setup allows, legalize, and list the changed nets.
# TRIM_PASS=route: the route pass, the whole block afresh.

source flow/eco_nets.tcl

set trim_pass $::env(TRIM_PASS)
if {$trim_pass ni {slow fast shift apply route}} {
  error "unknown TRIM_PASS $trim_pass"
}
set input         5_13_hold
# Every pass after the final round's route pass keeps its wires, so that
# round's SPEF serves every timing pass here.
set spef          $results_dir/5_11_resize.spef
set stem          5_14_trim
# Each timing pass writes its own plan and reads the previous pass's.
set plan_in       $results_dir/${stem}_[dict get {slow none fast slow shift fast apply shift route shift} $trim_pass]_plan.txt
set plan_out      $results_dir/${stem}_${trim_pass}_plan.txt
set changed_file  $results_dir/${stem}_apply_changed_nets.txt
# Latest slot register arrival allowed at SS, midway between early and
# late as the clock report measures it, in ps: 1.1 ps under the 404.6 ps
# of clk_core insertion that an earlier layout met, for the route pass.
set ceiling       403.5
# A trimmed gate's registers may launch paths down to gate_floor of hold
# slack at FF, whose capture pins then get hold buffers (pin_margin below);
# below it the trunk buffer is given back. On run main16's block every one
# of 23 gates trimmed at a ceiling of 402 ps launched such paths (-6.5 to
# +2.0 ps), and 8 gates stayed over 404.6 ps with the buffer given back.
set gate_floor    -10.0
set pin_margin    3.0
# A BUFx2 LVT at a pin gives about 10 ps at FF; each buffer asks for 30 ps
# of setup slack at SS, and a pin keeps 20 ps besides.
set per_buffer_ff 8.0
set per_buffer_ss 30.0
set setup_keep    20.0

# ---------------------------------------------------------------- route pass
# The changed nets are routed globally, and then every wire is removed and
# the whole block is routed afresh along the global routes, as in the final
# resize round. Around kept wires the pass did not converge on run main16's
# block: the detailed router stopped with DRT-1231 (a pin without access
# point) on the scan enable pin of a register beside a new hold buffer in
# each of its first three attempts, at about ten minutes an attempt; with
# the signal nets of the cells beside each new cell given new wires before
# routing (4,678 nets), it ended its second attempt with 10,527
# violations, which no iteration reduced (runs/main17.rst, section 3).
if {$trim_pass eq "route"} {
  set ::clock_tree_built 1
  load_design $results_dir/${stem}_apply.odb $func_sdc
  set_thread_count 12
  set_propagated_clock [all_clocks]
  set stream [open $changed_file]
  set changed [lmap name [split [string trim [read $stream]] \n] {if {$name eq ""} continue; set name}]
  close $stream
  if {![llength $changed]} {
    error "route pass: the apply pass changed no net"
  }
  route_changed_nets $changed $stem 0
  write_pass [list "Route pass of $stem, the whole block afresh" \
    "  nets changed by the trim and the hold buffers: [llength $changed]"] $stem
  exit
}

# ---------------------------------------------------------------- timing session
set corner [dict get {slow slow fast fast shift fast apply slow} $trim_pass]
set mode   [expr {$trim_pass eq "shift" ? "shift" : "func"}]
read_corner $corner
read_db $results_dir/$input.odb
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R}
read_spef $spef
set ::clock_tree_built 1
read_constraints [dict get [list func $func_sdc shift $shift_sdc] $mode]
set block [ord::get_db_block]
set db    [ord::get_db]
set lines [list "Slot clock trim and hold buffers on $input, $trim_pass pass ($mode mode at [dict get {slow SS fast FF} $corner]), extracted parasitics of 5_11_resize" [session_slack before]]

# ---------------------------------------------------------------- slot gates
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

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

# The gate's trunk, from the buffer that drives the gate upward.
proc gate_trunk {gate} {
  set found {}
  set net [[$gate findITerm CLK] getNet]
  while 1 {
    set inst [driver_inst $net]
    if {$inst eq "NULL" || ![string match clock_trunk_slot_* [$inst getName]]} break
    lappend found $inst
    set net [[$inst getFirstInput] getNet]
  }
  return $found
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match {u_reader.u_gearbox.g_stream*.u_gate.u_cell} [$inst getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 64} {
  error "found [llength $gates] slot clock gates, not 64"
}
foreach gate $gates {
  set registers($gate) [gate_registers $gate]
  set trunk($gate)     [gate_trunk $gate]
  if {![llength $registers($gate)] || ![llength $trunk($gate)]} {
    error "slot clock gate [$gate getName]: [llength $registers($gate)] registers, [llength $trunk($gate)] trunk buffers"
  }
}

# A register's clock arrival, midway between early and late, as the clock
# report measures it.
proc clock_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> found] && $found eq $clock} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "[get_full_name $pin] has no arrival of $clock"
  }
  expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
}

proc gate_latest {gate} {
  sta::worst_slack_cmd max
  set latest -1e6
  foreach register $::registers($gate) {
    set latest [expr {max($latest, [clock_arrival [get_pins [$register getName]/CLK] clk_core])}]
  }
  return $latest
}

# The worst hold slack of the paths that a gate's registers launch.
proc gate_hold {gate} {
  sta::worst_slack_cmd min
  set worst 1e6
  foreach register $::registers($gate) {
    set slack [get_property [get_pins [$register getName]/QN] slack_min]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# ---------------------------------------------------------------- plan
# A row: swap CELL OLD NEW, or remove BUFFER GATE.
proc read_plan {} {
  set stream [open $::plan_in]
  set rows [lmap row [split [string trim [read $stream]] \n] {if {$row eq ""} continue; set row}]
  close $stream
  return $rows
}

proc write_plan {rows} {
  set stream [open $::plan_out w]
  puts $stream [join $rows \n]
  close $stream
}

proc swap_cell {name old new} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
    error "trim plan names $name as $old, which is not so in the block"
  }
  $inst swapMaster [[ord::get_db] findMaster $new]
}

# Removal hangs the gate's clock pin on the buffer's input net and leaves
# the buffer unconnected; a give-back undoes it.
proc remove_trunk_buffer {name gate_name} {
  set block  [ord::get_db_block]
  set buffer [$block findInst $name]
  set gate   [$block findInst $gate_name]
  if {$buffer eq "NULL" || $gate eq "NULL"} {
    error "trim plan names $name and $gate_name, which are not both in the block"
  }
  set input  [$buffer getFirstInput]
  set output [$buffer findITerm Y]
  set clk    [$gate findITerm CLK]
  if {[$clk getNet] ne [$output getNet] || [llength [[$output getNet] getITerms]] != 2} {
    error "trunk buffer $name does not drive $gate_name alone"
  }
  set upper [$input getNet]
  set lower [$output getNet]
  $clk disconnect
  $input disconnect
  $output disconnect
  $clk connect $upper
  set ::removed($name) [list $gate_name [$upper getName] [$lower getName]]
}

proc give_back_trunk_buffer {name} {
  set block  [ord::get_db_block]
  lassign $::removed($name) gate_name upper lower
  set buffer [$block findInst $name]
  set clk    [[$block findInst $gate_name] findITerm CLK]
  $clk disconnect
  [$buffer getFirstInput] connect [$block findNet $upper]
  [$buffer findITerm Y] connect [$block findNet $lower]
  $clk connect [$block findNet $lower]
  unset ::removed($name)
}

proc apply_plan {rows} {
  foreach row $rows {
    switch [lindex $row 0] {
      swap    { swap_cell {*}[lrange $row 1 3] }
      remove  { remove_trunk_buffer {*}[lrange $row 1 2] }
      default { error "trim plan row not understood: $row" }
    }
  }
  sta::arrivals_invalid
}

# ---------------------------------------------------------------- hold pins
# Data pins under the pin margin at FF in this session's mode, with their
# hold slack in ps (slack properties come in the libraries' ps); the names come first, since a slack query can time the block
# again and free the path ends.
proc hold_pins {margin} {
  set names {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    lappend names [get_full_name [$path_end pin]]
  }
  lmap name [lsort -unique $names] {list $name [get_property [get_pins $name] slack_min]}
}

proc report_gates {label} {
  foreach gate $::gates {
    lappend ::lines [format "  %-7s %-58s %6.1f ps  %s" $label [$gate getName] [gate_latest $gate] \
      [join [lmap inst [gate_trunk $gate] {[$inst getMaster] getName}] " "]]
  }
}

if {$trim_pass eq "slow"} {
  set rows {}
  foreach gate $gates {
    foreach inst $trunk($gate) {
      set old [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $old -> base]} continue
      set new ${base}_ASAP7_75t_SL
      lappend rows [list swap [$inst getName] $old $new]
    }
  }
  foreach gate $gates { set before($gate) [gate_latest $gate] }
  apply_plan $rows
  lappend lines "  trunk buffers swapped to SLVT: [llength $rows]" [session_slack "after swaps"]
  foreach gate $gates {
    set swapped [gate_latest $gate]
    set line [format "  %-58s latest %6.1f -> %6.1f ps after swaps" [$gate getName] $before($gate) $swapped]
    if {$swapped > $ceiling} {
      set buffer [lindex $trunk($gate) 0]
      remove_trunk_buffer [$buffer getName] [$gate getName]
      sta::arrivals_invalid
      append line [format ", %6.1f ps without %s" [gate_latest $gate] [$buffer getName]]
      lappend rows [list remove [$buffer getName] [$gate getName]]
    }
    lappend lines $line
  }
  lappend lines "  trunk buffers planned for removal, gates over $ceiling ps after swaps: [llength [array names removed]]"
  write_plan $rows
} elseif {$trim_pass in {fast shift}} {
  set rows [read_plan]
  apply_plan $rows
  lappend lines [session_slack "after plan"]
  set kept {}
  foreach row $rows {
    if {[lindex $row 0] ne "remove"} {
      lappend kept $row
      continue
    }
    lassign $row - name gate_name
    set gate [$block findInst $gate_name]
    set slack [gate_hold $gate]
    if {$slack < $gate_floor} {
      give_back_trunk_buffer $name
      sta::arrivals_invalid
      lappend lines [format "  given back: %s, %s launches a path of %.1f ps hold slack without it" $name $gate_name $slack]
    } else {
      lappend kept $row
      lappend lines [format "  kept removal: %s, worst hold slack of %s's paths %.1f ps" $name $gate_name $slack]
    }
  }
  write_plan $kept
  lappend lines [session_slack "after give-backs"]
  set pins [hold_pins $pin_margin]
  set stream [open $results_dir/${stem}_${trim_pass}_hold_pins.txt w]
  puts $stream [join $pins \n]
  close $stream
  foreach row $pins {
    lappend lines [format "  data pin under %.1f ps of hold slack: %s %.1f ps" $pin_margin [lindex $row 0] [lindex $row 1]]
  }
} else {
  set before    [net_signatures]
  set old_insts [placed_insts]
  set rows [read_plan]
  apply_plan $rows
  lappend lines [session_slack "after plan"]
  report_gates trimmed
  # Removed buffers and their empty nets leave the block.
  foreach name [array names removed] {
    lassign $removed($name) gate_name upper lower
    odb::dbInst_destroy [$block findInst $name]
    odb::dbNet_destroy [$block findNet $lower]
    lappend lines "  removed: $name, ahead of $gate_name"
  }

  # Hold buffers: each pin's worst slack over both modes' lists.
  set need [dict create]
  foreach pass {fast shift} {
    set stream [open $results_dir/${stem}_${pass}_hold_pins.txt]
    foreach row [split [string trim [read $stream]] \n] {
      if {$row eq ""} continue
      lassign $row name slack
      if {![dict exists $need $name] || $slack < [dict get $need $name]} {
        dict set need $name $slack
      }
    }
    close $stream
  }
  set cell  [get_lib_cells */BUFx2_ASAP7_75t_L]
  set added 0
  dict for {name slack} $need {
    set pin [get_pins $name]
    if {$pin eq ""} {
      error "hold list names $name, which is not a pin of this block"
    }
    set count [expr {min(3, int(ceil(($pin_margin - $slack) / $per_buffer_ff)))}]
    set setup [get_property $pin slack_max]
    set setup [expr {$setup eq "INF" ? 1e6 : $setup}]
    if {$setup < $count * $per_buffer_ss + $setup_keep} {
      lappend lines [format "  hold miss left, too little setup slack at SS: %s (hold %.1f ps at FF, setup %.1f ps at SS)" $name $slack $setup]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      error "hold buffers: $name has no place"
    }
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $cell -load_pins $pin -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name hold_trim_$added -net_name hold_trim_net_$added
      incr added
    }
    lappend lines [format "  hold buffers at %s: %d (hold %.1f ps at FF before them), setup at SS %.1f -> %.1f ps" \
      $name $count $slack $setup [get_property $pin slack_max]]
  }
  legalize_new_cells $old_insts
  set changed [changed_nets $before [net_signatures]]
  lappend lines "  hold buffers added: $added" "  nets changed: [llength $changed]"
  set stream [open $changed_file w]
  puts $stream [join $changed \n]
  close $stream
}

sta::arrivals_invalid
lappend lines [session_slack after]
write_pass $lines ${stem}_$trim_pass
