# ============================================================================
# model_arcs.tcl : divided clock arcs for the timing model
# ============================================================================

# ---------------------------------------------------------------- input margins
# Setup and hold margins of an input as write_timing_model forms them, the
# data delay less the capture clock latency plus the check. The port's zero
# input delay on a divided clock arrives at that clock's source latency,
# which is taken out so the data delay starts at the port.
proc input_margins {port} {
  set margins {}
  foreach rf {rise fall} {
    set path_ends [find_timing_paths -${rf}_from $port -path_delay min_max \
                     -group_path_count 100000 -endpoint_path_count 1]
    foreach path_end $path_ends {
      set data [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
      set latency [$path_end target_clk_delay]
      if {[$path_end min_max] eq "max"} {
        set check setup
        set margin [expr {$data - $latency + [$path_end margin]}]
      } else {
        set check hold
        set margin [expr {$latency - $data + [$path_end margin]}]
      }
      set margin [sta::time_sta_ui $margin]
      set capture "[sta::get_name [$path_end target_clk]] [[$path_end target_clk_edge] transition]"
      dict set margins captures $capture 1
      if {![dict exists $margins $check $rf] || $margin > [dict get $margins $check $rf]} {
        dict set margins $check $rf $margin
      }
    }
  }
  return $margins
}

# ---------------------------------------------------------------- output arrivals
# The latest and earliest arrival at an output, and the launching clock edges.
proc output_arrivals {port rf} {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set arrivals {}
  foreach side {max min} {
    set paths [$vertex path_iterator $rf $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) } [$path tag] -> clock edge] || $clock eq "unclocked"} continue
      set arrival [sta::time_sta_ui [$path arrival]]
      dict set arrivals launches "$clock $edge" 1
      if {![dict exists $arrivals $side] || [tcl::mathfunc::$side $arrival [dict get $arrivals $side]] == $arrival} {
        dict set arrivals $side $arrival
      }
    }
    $paths finish
  }
  return $arrivals
}

# ---------------------------------------------------------------- liberty groups
proc check_group {type related margins} {
  set lines [list "      timing() {" "        related_pin : \"$related\";" "        timing_type : $type;"]
  foreach rf {rise fall} {
    if {![dict exists $margins $rf]} continue
    lappend lines "        ${rf}_constraint(scalar) {" \
      "          values(\"[format %.5f [dict get $margins $rf]]\");" "        }"
  }
  lappend lines "      }"
  return $lines
}

proc delay_group {related template axis delays transitions} {
  set lines [list "      timing() {" "        related_pin : \"$related\";" "        timing_type : rising_edge;"]
  foreach rf {rise fall} {
    foreach {table values} [list cell_$rf [dict get $delays $rf] ${rf}_transition [dict get $transitions $rf]] {
      lappend lines "        $table\($template) {" "          index_1(\"$axis\");" \
        "          values(\"[join [lmap value $values {format %.5f $value}] ,]\");" "        }"
    }
  }
  lappend lines "      }"
  return $lines
}

# Each pin group closes with the first line at its own indent.
proc add_pin_groups {text groups} {
  set lines [split $text \n]
  set rewritten {}
  set current ""
  set added 0
  foreach line $lines {
    if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> name]} {
      set current $name
    } elseif {$current ne "" && $line eq "    \}"} {
      if {[dict exists $groups $current]} {
        lappend rewritten {*}[dict get $groups $current]
        incr added
      }
      set current ""
    }
    lappend rewritten $line
  }
  if {$added != [dict size $groups]} {
    error "[expr {[dict size $groups] - $added}] ports with divided clock arcs have no pin group in the model"
  }
  return [join $rewritten \n]
}
