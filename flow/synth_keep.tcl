# ============================================================================
# synth_keep.tcl : ORFS synthesis with memories mapped word by word
# ============================================================================

# The sign-off rtl check pairs netlist registers with the RTL by name. Mapped
# in the fine step, memories come out widened or with read registers split
# off, under names that mean other bits in the RTL. They are therefore mapped
# to flip-flops before the coarse step, one word per address as the RTL reads
# them. Equal flip-flops are still merged, which the check accepts.

# ORFS offers no hook before its synth command, so this procedure stands in
# for that command.
proc synth { args } {
  if { [lsearch -exact $args "fine:"] < 0 } {
    yosys memory_collect
    yosys memory_map
    yosys setattr -unset src {t:$dff}
  }
  yosys synth {*}$args
}

# ORFS synthesis
source $::env(SCRIPTS_DIR)/synth.tcl
