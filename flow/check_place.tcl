# ============================================================================
# check_place.tcl : constraints, macros and supplies after global placement
# ============================================================================

source flow/common.tcl
set sdc [expr {$::env(MODE) eq "shift" ? $shift_sdc : $func_sdc}]
load_design $results_dir/3_1_global_place.odb $sdc
set block [ord::get_db_block]
set failures {}

# ---------------------------------------------------------------- constraints
# read_constraints has already stopped on any object that matched nothing.
if {![check_setup -verbose]} {
  lappend failures "check_setup is not clean in mode $::env(MODE)"
}

if {$::env(MODE) eq "func"} {

  # ---------------------------------------------------------------- macros
  set core       [$block getCoreArea]
  set row        [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set keepout    [[lindex [$block getBlockages] 0] getBBox]

  set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }]
  foreach macro $macros {
    set name [$macro getName]
    set box  [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
      lappend failures "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      lappend failures "$name is off the placement grid"
    }
    if {[$box xMin] < [$keepout xMax] && [$box yMax] > [$keepout yMin]} {
      lappend failures "$name enters the keep-out"
    }
    foreach other $macros {
      if {$other eq $macro || [$other getName] < $name} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "$name overlaps [$other getName]"
      }
    }
  }

  # ---------------------------------------------------------------- supplies
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr unconnected
        if {$unconnected <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$unconnected} {
    lappend failures "$unconnected supply pins are not on a supply net"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} result]} {
      lappend failures "check_power_grid $net: $result"
    }
  }
}

# ---------------------------------------------------------------- verdict
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] placement checks failed in mode $::env(MODE)"
}
puts "placement checks passed in mode $::env(MODE)"
