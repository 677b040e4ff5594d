# ============================================================================
# scan_stitch.tcl : sixteen scan chains, one clock domain each
# ============================================================================

source flow/common.tcl
load_design $results_dir/3_1_global_place.odb
set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------- clock domains
# Each scan flop's clock pin is traced back through buffers, inverters and
# clock gates to one of the root multiplexers in u_clocks.
set roots [dict create \
  u_clocks.u_core_mux.u_cell  clk_core \
  u_clocks.u_half_mux.u_cell  clk_half \
  u_clocks.u_qtr_mux.u_cell   clk_qtr]
dict for {name clock} $roots {
  if {[$block findInst $name] eq "NULL"} {
    error "clock root $name not found"
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_domain {net} {
  if {[info exists ::net_domain($net)]} {
    return $::net_domain($net)
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    error "clock net [$net getName] has no driving cell"
  }
  set inst [$driver getInst]
  set name [$inst getName]
  if {[dict exists $::roots $name]} {
    set domain [dict get $::roots $name]
  } else {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set input [$inst getFirstInput]
    } elseif {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } else {
      error "clock net [$net getName] is driven by $name ($master), which is no clock tree cell"
    }
    set domain [clock_domain [$input getNet]]
  }
  set ::net_domain($net) $domain
  return $domain
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
    set domain_of($inst) [clock_domain [[$inst findITerm CLK] getNet]]
  }
}

set domains {clk_core clk_half clk_qtr}
foreach domain $domains {
  set members($domain) {}
}
foreach flop $flops {
  lappend members($domain_of($flop)) $flop
}

# ---------------------------------------------------------------- scan enable
# Every SE pin must reach scan_en through buffers alone.
set scan_enable_net [[$block findBTerm scan_en] getNet]
foreach flop $flops {
  set net [[$flop findITerm SE] getNet]
  while {$net ne $scan_enable_net} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "[$flop getName]/SE does not reach scan_en through buffers"
    }
    set net [[[$driver getInst] getFirstInput] getNet]
  }
}

# ---------------------------------------------------------------- chains per domain
# Each domain starts with one chain, and every further chain goes to the domain
# with the longest chains, which keeps the longest chain as short as possible.
set chain_count 16
set used 0
foreach domain $domains {
  set chains($domain) [expr {[llength $members($domain)] > 0}]
  incr used $chains($domain)
}
for {} {$used < $chain_count} {incr used} {
  set longest ""
  set longest_length -1
  foreach domain $domains {
    if {$chains($domain) == 0} continue
    set length [expr {([llength $members($domain)] + $chains($domain) - 1) / $chains($domain)}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  incr chains($longest)
}

# ---------------------------------------------------------------- synchronizer stages
# The chain must not end on a synchronizer's first stage, which has to feed
# its second stage alone. The second stage is therefore put right behind it.
proc flop_behind {flop} {
  set net [[$flop findITerm QN] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
      if {[regexp {^(BUF|INV)} $master]} {
        set next [[$inst getFirstOutput] getNet]
      }
    }
    if {$next eq ""} break
    set net $next
  }
  error "synchronizer stage [$flop getName] feeds no second stage"
}

set second_stage [dict create]
foreach flop $flops {
  if {[string match *.stage1_q* [$flop getName]]} {
    dict set second_stage $flop [flop_behind $flop]
  }
}

# ---------------------------------------------------------------- divider registers
# The dividers are clocked at the tree root, about 300 ps ahead of every
# other register. They go second and third in a core chain: at either end
# they would stand on a scan port's path, far from the mean clock arrival
# that the port budgets count from. The one flop behind them needs hold
# buffers on its SI net.
set dividers {}
foreach name {u_clocks.u_half_buf.u_cell u_clocks.u_qtr_buf.u_cell} {
  set net [[[$block findInst $name] findITerm A] getNet]
  while 1 {
    set inst [[driver_of $net] getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} break
    set net [[$inst getFirstInput] getNet]
  }
  lappend dividers $inst
}

# ---------------------------------------------------------------- serpentine order
# Flops are taken in horizontal bands, alternately west to east and east to
# west. The band height minimizes the estimated wire length for the domain's
# spread and count.
proc serpentine {insts} {
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
  set width  [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set band   [expr {max($::row_height, sqrt(3.0 * $width * $height / [llength $insts]))}]
  set keyed {}
  foreach inst $insts x $xs y $ys {
    set row [expr {int(($y - $bottom) / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

foreach domain $domains {
  if {$chains($domain) == 0} continue
  set ordered [serpentine [lmap flop $members($domain) {
    if {$flop in $dividers} continue
    set flop
  }]]
  dict for {first second} $second_stage {
    if {$domain_of($first) ne $domain} continue
    set ordered [lsearch -all -inline -not -exact $ordered $second]
    set ordered [linsert $ordered [expr {[lsearch -exact $ordered $first] + 1}] $second]
  }
  set order($domain) $ordered
}

# ---------------------------------------------------------------- cut into chains
# Chains of one domain differ by one flop at most, unless a cut has to move
# past a first stage.
set chain_list {}
foreach domain $domains {
  if {$chains($domain) == 0} continue
  set ordered $order($domain)
  set total   [llength $ordered]
  set start   0
  for {set piece 0} {$piece < $chains($domain)} {incr piece} {
    set end [expr {($piece + 1) * $total / $chains($domain)}]
    while {$end < $total && [dict exists $second_stage [lindex $ordered [expr {$end - 1}]]]} {
      incr end
    }
    lappend chain_list [list $domain [lrange $ordered $start [expr {$end - 1}]]]
    set start $end
  }
}
set shortest 0
foreach index [lsearch -all -index 0 $chain_list clk_core] {
  if {[llength [lindex $chain_list $index 1]] < [llength [lindex $chain_list $shortest 1]]} {
    set shortest $index
  }
}
lset chain_list $shortest 1 [linsert [lindex $chain_list $shortest 1] 1 {*}$dividers]

if {[llength $chain_list] != $chain_count} {
  error "made [llength $chain_list] chains, expected $chain_count"
}

# ---------------------------------------------------------------- port buffers
# scan_in drives nothing and scan_out is tied low until now. Each gets a port
# buffer, like every other switching port.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set core          [$block getCoreArea]

proc place_at_port {inst port} {
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$::core xMin]), [$::core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$::core yMin]), [$::core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The scan output's port buffer, with its input free for the chain. A tie
# cell that held the port low is removed.
proc scan_output_buffer {port index} {
  set net    [$port getNet]
  set driver [driver_of $net]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set input  [$buffer getFirstInput]
    set net    [$input getNet]
    set driver [driver_of $net]
    $input disconnect
  } else {
    set buffer ""
  }
  if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]] ||
      [$net getITermCount] != 1} {
    error "[$port getName] is not held low by a tie cell of its own"
  }
  odb::dbInst_destroy [$driver getInst]
  if {$buffer eq ""} {
    set buffer [odb::dbInst_create $::block $::buffer_master "scan_out_${index}_buffer"]
    place_at_port $buffer $port
    [$buffer findITerm Y] connect [$port getNet]
  } else {
    odb::dbNet_destroy $net
  }
  return $buffer
}

# ---------------------------------------------------------------- stitch
# SDFH has only QN, so every flop inverts the shifted data.
set index 0
foreach entry $chain_list {
  lassign $entry domain chain

  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set in_net   [$scan_in getNet]
  if {[$in_net getITermCount]} {
    error "scan_in\[$index\] already drives a cell"
  }
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_${index}_buffer"]
  place_at_port $in_buffer $scan_in
  [$in_buffer findITerm A] connect $in_net
  set shift_net [odb::dbNet_create $block "scan_in_${index}_net"]
  [$in_buffer findITerm Y] connect $shift_net

  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $shift_net
    set shift_net [[$flop findITerm QN] getNet]
  }

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set out_buffer($index) [scan_output_buffer $scan_out $index]
  [$out_buffer($index) findITerm A] connect $shift_net

  incr index
}

# ---------------------------------------------------------------- check
# Each chain is traced back from scan_out through QN and SI, and must give
# the flops that were stitched, in order, in one domain.
set index 0
foreach entry $chain_list {
  lassign $entry domain chain
  set net [[$out_buffer($index) getFirstInput] getNet]
  set traced {}
  while {[$net getName] ne "scan_in_${index}_net"} {
    set flop [[driver_of $net] getInst]
    if {$domain_of($flop) ne $domain} {
      error "chain $index leaves $domain at [$flop getName]"
    }
    set traced [linsert $traced 0 $flop]
    set net [[$flop findITerm SI] getNet]
  }
  if {$traced ne $chain} {
    error "chain $index does not trace back to its stitched order"
  }
  if {[dict exists $second_stage [lindex $chain end]]} {
    error "chain $index ends on the synchronizer stage [[lindex $chain end] getName]"
  }
  incr index
}

# ---------------------------------------------------------------- report
# Names as the written netlist spells them, without the escapes of the
# database.
proc netlist_name {inst} {
  string map {\\ ""} [$inst getName]
}

set report [open $reports_dir/scan_chains.rpt w]
puts $report [format "%-5s  %-8s  %6s  %-48s  %s" chain domain length "first flop (scan_in)" "last flop (scan_out)"]
set order_file [open $reports_dir/scan_chains.csv w]
puts $order_file "chain,position,domain,instance"
set index 0
foreach entry $chain_list {
  lassign $entry domain chain
  puts $report [format "%-5d  %-8s  %6d  %-48s  %s" $index $domain [llength $chain] \
    [netlist_name [lindex $chain 0]] [netlist_name [lindex $chain end]]]
  set position 0
  foreach flop $chain {
    puts $order_file "$index,$position,$domain,[netlist_name $flop]"
    incr position
  }
  incr index
}
puts $report ""
foreach domain $domains {
  puts $report [format "%-8s  %6d flops  %2d chains" $domain [llength $members($domain)] $chains($domain)]
}
close $report
close $order_file
puts "scan stitch: [llength $flops] flops in $chain_count chains"

write_db $results_dir/3_2_scan_stitch.odb
