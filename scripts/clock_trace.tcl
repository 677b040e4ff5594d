# ============================================================================
# clock_trace.tcl : the latest registers of clk_core and their tree branches
# ============================================================================
# Lists the leaf buffers of the 200 latest clk_core registers at SS (late
# arrivals) and traces the clock path of the latest register, and of
# TRACE_REG if given, from its clock pin back to the clk_core pin, with the
# late output arrival of each buffer.
#
#   CLOCK_ODB=<database> [CLOCK_SPEF=<spef>] [TRACE_REG=<instance>] \
#     openroad -no_init -exit -threads 3 scripts/clock_trace.tcl
#
# With CLOCK_SPEF the extracted parasitics are read, without it the tree
# stage's estimate is made (clock wires at M5's resistance).

source flow/common.tcl
source flow/corner.tcl
set_thread_count 3
suppress_message STA 1212
read_corner slow
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints $func_sdc
sta::worst_slack_cmd max

# The latest rising arrival of clk_core at a pin, or -1 if it has none.
proc arrival_of {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {clk_core \^ \(clock prop\)} [$path tag]]} {
      lappend found [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {![llength $found]} {
    return -1
  }
  return [tcl::mathfunc::max {*}$found]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set rows {}
foreach pin [sta::all_registers -clock_pins] {
  set inst [$pin instance]
  if {![string match SDFH* [[$inst cell] name]]} continue
  set arrival [arrival_of $pin]
  if {$arrival < 0} continue
  lappend rows [list $arrival [[sta::sta_to_db_inst $inst] getName]]
}
if {![llength $rows]} {
  error "no clk_core register has a clock arrival"
}
set rows [lsort -real -decreasing -index 0 $rows]
puts "clk_core registers [llength $rows]"

set leaves [dict create]
foreach row [lrange $rows 0 199] {
  set net [[[$block findInst [lindex $row 1]] findITerm CLK] getNet]
  set driver [driver_of $net]
  dict incr leaves "[[$driver getInst] getName] [[[$driver getInst] getMaster] getName] fanout [llength [$net getITerms]]"
}
puts "leaf drivers of the 200 latest clk_core registers:"
dict for {leaf count} $leaves {
  puts "  $count  $leaf"
}

set traced [lrange $rows 0 0]
if {[info exists ::env(TRACE_REG)]} {
  foreach row $rows {
    if {[lindex $row 1] eq $::env(TRACE_REG)} {
      lappend traced $row
    }
  }
}
foreach row $traced {
  lassign $row arrival name
  puts "\nregister $name arrival $arrival"
  set net [[[$block findInst $name] findITerm CLK] getNet]
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      puts "  root net [$net getName]"
      break
    }
    set inst [$driver getInst]
    set pin_name [string map {\[ \\\[ \] \\\]} "[$inst getName]/[[$driver getMTerm] getName]"]
    puts [format "  %-50s %-22s at %s  out %.1f  net %s loads %d" [$inst getName] [[$inst getMaster] getName] \
      [$inst getLocation] [arrival_of [get_pins $pin_name]] [$net getName] [expr {[llength [$net getITerms]] - 1}]]
    set input [$inst getFirstInput]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
}
