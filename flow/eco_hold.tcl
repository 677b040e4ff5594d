# ============================================================================
# eco_hold.tcl : last hold misses at FF, by threshold swaps on the final block
# ============================================================================
# The threshold swaps after the final round's route pass raise only cells
# with 600 ps of setup slack at FF, since that session sees no SS slack,
# so a hold miss at FF can stand on a path with less, or on a scan hop
# whose only cell between the registers is a hold buffer already RVT. This
# stage raises every cell of such a path by one threshold voltage (SLVT to
# LVT, LVT to RVT), the launch register among them, and keeps a raise only
# where setup at SS stands. No cell moves and no wire changes, so the final
# round's SPEF serves every pass.
#
# HOLD_PASS=list: time hold at FF in func mode and list the raises for the
#   paths that come within the margin.
# HOLD_PASS=slow: apply the list at SS, give back each raise whose cell's
#   output then has less than the setup margin, and list the raises kept.
# HOLD_PASS=fast: apply the kept raises to the final round's block and time
#   hold at FF again.

source flow/eco_nets.tcl

set hold_pass $::env(HOLD_PASS)
if {$hold_pass ni {list slow fast}} {
  error "unknown HOLD_PASS $hold_pass"
}
set input        5_12_swap
set spef         $results_dir/5_11_resize.spef
set list_file    $results_dir/5_13_hold_list.txt
set kept_file    $results_dir/5_13_hold_kept.txt
set output       [dict get {list 5_13_hold_list slow 5_13_hold_slow fast 5_13_hold} $hold_pass]
# Hold margin at FF and setup margin at SS, in ps.
set hold_margin  1.0
set setup_margin 20.0

read_extracted [dict get {list fast slow slow fast fast} $hold_pass] $results_dir/$input.odb $spef
set block [ord::get_db_block]
set db    [ord::get_db]

proc slower_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base vt]} {
    return ""
  }
  return ${base}_ASAP7_75t_[dict get {SL L L R} $vt]
}

# A row of a list: cell, its master before, its master after.
proc read_rows {file} {
  set stream [open $file]
  set rows [lmap row [split [string trim [read $stream]] \n] {if {$row eq ""} continue; set row}]
  close $stream
  return $rows
}

proc apply_rows {rows} {
  foreach row $rows {
    lassign $row name old new
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
      error "raise list names $name as $old, which is not so in the block"
    }
    $inst swapMaster [[ord::get_db] findMaster $new]
  }
}

# The worst setup slack at a cell's signal outputs.
proc output_setup {inst} {
  set worst 1e6
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set lines [list "Hold raises on $input, func mode, $hold_pass pass, extracted parasitics of 5_11_resize" [session_slack before]]

if {$hold_pass eq "list"} {
  # The path ends first, then the cells: a query can time the block again
  # and free the path ends.
  set ends {}
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    set pins [[$path_end path] pins]
    lappend ends [get_full_name [$path_end pin]]
    # Every cell of the path but the capture register.
    foreach pin [lrange $pins 0 end-1] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL"} {
        dict set cells [$inst getName] 1
      }
    }
  }
  set rows {}
  foreach name [dict keys $cells] {
    set inst   [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [string match ICG* $master] || [string match u_clocks.u_divider* $name]} continue
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    set twin [slower_twin $master]
    if {$clock || $twin eq "" || [$db findMaster $twin] eq "NULL"} continue
    lappend rows [list $name $master $twin]
  }
  foreach name [lsort -unique $ends] {
    lappend lines [format "  hold within %.1f ps at FF: %s %.1f ps" $hold_margin $name [get_property [get_pins $name] slack_min]]
  }
  lappend lines "  cells listed for a raise: [llength $rows]"
  set stream [open $list_file w]
  puts $stream [join $rows \n]
  close $stream
} elseif {$hold_pass eq "slow"} {
  set rows [read_rows $list_file]
  apply_rows $rows
  lappend lines "  raises applied: [llength $rows]" [session_slack "after raises"]
  set kept {}
  foreach row $rows {
    lassign $row name old new
    set inst [$block findInst $name]
    set setup [output_setup $inst]
    if {$setup < $setup_margin} {
      $inst swapMaster [$db findMaster $old]
      lappend lines [format "  given back for setup at SS: %s (%.1f ps)" $name $setup]
    } else {
      lappend kept $row
      lappend lines [format "  kept: %s %s -> %s, setup at SS %.1f ps" $name $old $new $setup]
    }
  }
  set stream [open $kept_file w]
  puts $stream [join $kept \n]
  close $stream
} else {
  apply_rows [read_rows $kept_file]
  lappend lines "  raises applied: [llength [read_rows $kept_file]]"
}

# The timer's worst slack can go stale after master swaps.
sta::arrivals_invalid
lappend lines [session_slack after]
write_pass $lines $output
