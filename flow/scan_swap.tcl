# ============================================================================
# scan_swap.tcl : plain flip-flops replaced by their scan twins
# ============================================================================

source flow/common.tcl
load_design $results_dir/2_5_pdn.odb
set block [ord::get_db_block]
set db    [ord::get_db]

# Every DFFHQN becomes the SDFH of the same size and flavour, under the same
# name, and SE takes scan_en. Until the chains are stitched after global
# placement, SI shares the D net: no pin floats, and no path is added that
# the stitching would remove again.
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL|R)$} $master -> size flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_${flavour}]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master"
  }

  set name   [$inst getName]
  set data   [[$inst findITerm D] getNet]
  set clock  [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm D]   connect $data
  [$scan_inst findITerm CLK] connect $clock
  [$scan_inst findITerm QN]  connect $output
  [$scan_inst findITerm SE]  connect $scan_enable
  [$scan_inst findITerm SI]  connect $data
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain} {
  error "$plain flip-flops have no scan twin"
}
puts "scan swap: $swapped flip-flops replaced"

global_connect

write_db $results_dir/2_6_scan_swap.odb
