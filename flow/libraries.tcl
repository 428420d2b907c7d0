set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# The SRAM views are typical only and serve every corner.
# Repair stages load SS and FF together, and every other session one corner.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set cell_libs [dict get [list SS $::env(LIB_SLOW) TT $::env(LIB_TYPICAL) FF $::env(LIB_FAST)] $corner]
  set macro_libs [string map [list _SS.lib _$corner.lib] $::env(MACRO_LIBS_SLOW)]
  foreach lib [concat $cell_libs $macro_libs] {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}
