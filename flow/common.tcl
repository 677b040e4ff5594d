# ============================================================================
# common.tcl : settings and design loading shared by the stages
# ============================================================================

set results_dir        $::env(RESULTS_DIR)
set reports_dir        $::env(REPORTS_DIR)
set platform_dir       $::env(FLOW_HOME)/platforms/asap7
set func_sdc           constraints/kimzeyite_ing_func.sdc
set shift_sdc          constraints/kimzeyite_ing_shift.sdc

# ---------------------------------------------------------------- routing
# M8 and M9 belong to the top's grid.
set min_routing_layer  M2
set max_routing_layer  M7

# ---------------------------------------------------------------- loading
# Placement is judged at the slow corner. RVT is loaded for the clock
# wrapper cells and the port driver, and is kept out of repair.
proc load_design {odb {sdc ""}} {
  set_thread_count 4
  suppress_message STA 1212
  suppress_message ORD 2056
  foreach vt {LVT SLVT RVT} {
    foreach lib [lsort [glob $::platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
      read_liberty $lib
    }
  }
  read_liberty $::platform_dir/lib/NLDM/fakeregfile_128x64.lib
  read_liberty $::platform_dir/lib/NLDM/fakeregfile_64x64.lib

  read_db $odb
  if {$sdc ne ""} {
    read_constraints $sdc
  }
  source $::platform_dir/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R}
}

# An SDC object that matches nothing is only a warning in OpenSTA. Every
# warning raised while the constraints are read stops the stage instead.
proc read_constraints {sdc} {
  set ::sdc_warnings {}
  rename ::sta::sta_warn ::sta::sta_warn_reported
  proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "STA-$id $message"
    ::sta::sta_warn_reported $id $message
  }
  set failed [catch {read_sdc $sdc} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_reported ::sta::sta_warn
  if {$failed} {
    error "reading $sdc: $result"
  }
  if {[llength $::sdc_warnings]} {
    error "$sdc: [llength $::sdc_warnings] constraint warnings, first: [lindex $::sdc_warnings 0]"
  }
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# The ASAP7 technology LEF has no antenna rules, and the checker still takes
# over twenty minutes to find nothing. Antennas are checked and repaired
# only where some layer has a rule.
proc antenna_rules_present {} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule] || [$layer hasOxide2AntennaRule]} {
      return 1
    }
  }
  return 0
}
