# ============================================================================
# finish.tcl : fill, final database, DEF, GDS and picture
# ============================================================================

source flow/common.tcl
load_design $results_dir/5_14_trim.odb
set block [ord::get_db_block]

# ---------------------------------------------------------------- fill
# Plain fillers only, in each flavour, since the placer matches the implant
# of the neighbouring cells. Decap cells placed after routing can break
# spacing to the signal wires.
filler_placement [concat {*}[lmap vt {L SL R} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement -verbose

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Every row must be full: the sites of all instances in the rows add up to
# the sites of the rows.
set row_sites 0
foreach row [$block getRows] {
  incr row_sites [$row getSiteCount]
}
set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set cell_sites  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cell_sites [expr {[$master getWidth] / $site_width * [$master getHeight] / $row_height}]
}
if {$cell_sites != $row_sites} {
  error "rows hold $row_sites sites, cells take $cell_sites"
}

# ---------------------------------------------------------------- final views
# Written before any extraction, which drops the router's patches.
write_db      $results_dir/6_final.odb
write_def     $results_dir/6_final.def
write_verilog $results_dir/6_final.v

# ---------------------------------------------------------------- GDS
# The layer map is the one in the platform's KLayout technology. Its LEF
# paths are taken relative to the DEF's folder, so the technology file is
# written for the results folder. Without that the GDS loses its vias, with
# warnings only. The register files have no layout of their own.
set objects_dir [file dirname $results_dir]/objects
file mkdir $objects_dir
set lefs [concat \
  $platform_dir/lef/asap7_tech_1x_201209.lef \
  [lmap vt {L SL R} {file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef}] \
  $platform_dir/lef/fakeregfile_128x64.lef \
  $platform_dir/lef/fakeregfile_64x64.lef]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template      $platform_dir/KLayout/asap7.lyt \
  --output        $objects_dir/klayout.lyt \
  --lef-files     {*}$lefs \
  --reference-dir $results_dir

set ::env(GDS_ALLOW_EMPTY) {fakeregfile_.*}
set gds_files [lmap vt {L SL R} {file join $platform_dir gds asap7sc7p5t_28_${vt}_220121a.gds}]
exec klayout -zz \
  -rd design_name=[$block getName] \
  -rd in_def=$results_dir/6_final.def \
  -rd in_files=$gds_files \
  -rd seal_file= \
  -rd out_file=$results_dir/6_final.gds \
  -rd tech_file=$objects_dir/klayout.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# ---------------------------------------------------------------- picture
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.12 $reports_dir/6_final.png
