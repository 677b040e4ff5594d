# ============================================================================
# utilization.tcl : standard-cell plus macro area over core area
# ============================================================================
# openroad -no_init -exit scripts/utilization.tcl, with LAYOUT_ODB set and
# optionally SYNTH_ODB (default build/kimzeyite_ing/results/1_synth.odb).

set target      48.0
set tolerance    1.0

set synth_file  [expr {[info exists ::env(SYNTH_ODB)] ? $::env(SYNTH_ODB) : "build/kimzeyite_ing/results/1_synth.odb"}]
set layout_file $::env(LAYOUT_ODB)

# Fill, taps and decaps are left out of the cell area.
proc cell_areas {block} {
  set cells  0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  list $cells $macros
}

set layout_db [odb::dbDatabase_create]
odb::read_db $layout_db $layout_file
set layout    [[$layout_db getChip] getBlock]
set core      [$layout getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set micron2   [expr {double([$layout getDbUnitsPerMicron]) ** 2}]

set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth_file
lassign [cell_areas [[$synth_db getChip] getBlock]] synth_cells synth_macros
lassign [cell_areas $layout] layout_cells layout_macros

set start [expr {100 * ($synth_cells + $synth_macros) / $core_area}]
set now   [expr {100 * ($layout_cells + $layout_macros) / $core_area}]

# ---------------------------------------------------------------- report
puts [format "%-30s %10s %10s" "" "synthesis" "layout"]
puts [format "%-30s %10.1f %10.1f" "standard cells (um2)" [expr {$synth_cells / $micron2}] [expr {$layout_cells / $micron2}]]
puts [format "%-30s %10.1f %10.1f" "macros (um2)" [expr {$synth_macros / $micron2}] [expr {$layout_macros / $micron2}]]
puts [format "%-30s %10.1f" "core (um2)" [expr {$core_area / $micron2}]]
puts [format "%-30s %9.1f%% %9.1f%%" "utilization" $start $now]

# The target holds for the synthesized netlist, before scan, taps, trees and
# repair. The layout's own figure shows what those added.
if {abs($start - $target) > $tolerance} {
  puts [format "FAIL starting utilization %.1f%%, target %.0f%% +- %.0f" $start $target $tolerance]
  exit 1
}
puts [format "PASS starting utilization %.1f%%, target %.0f%% +- %.0f" $start $target $tolerance]
