# ============================================================================
# tapcell.tcl : row cuts around macros, end caps and well taps
# ============================================================================

source flow/common.tcl
load_design $results_dir/2_3_pin_place.odb
set block [ord::get_db_block]

# The platform's rule: TAPCELL as tap and end cap, 25 um apart. Rows are cut
# 2 um around every macro, and each short row left beside a macro gets an end
# cap at both ends, so no cell is further than the kit's 30 um from a tap.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x   2 \
  -halo_width_y   2

write_db $results_dir/2_4_tapcell.odb
