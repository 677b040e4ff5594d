# ============================================================================
# corner.tcl : one timing corner's libraries for a session
# ============================================================================

# One corner per session, as sign-off times it: with two corners loaded a
# divided clock's latency mixes them.
proc read_corner {corner} {
  define_corners $corner
  set library_corner [dict get {slow SS fast FF} $corner]
  foreach vt {LVT SLVT RVT} {
    foreach lib [lsort [glob $::platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${library_corner}_nldm_2\[12\]*.lib*]] {
      read_liberty $lib
    }
  }
  read_liberty $::platform_dir/lib/NLDM/fakeregfile_128x64.lib
  read_liberty $::platform_dir/lib/NLDM/fakeregfile_64x64.lib
}
