set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# The SRAM views are typical only and serve every corner.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set cell_libs [dict get [list SS $::env(LIB_SLOW) TT $::env(LIB_TYPICAL) FF $::env(LIB_FAST)] $corner]
set macro_libs [string map [list _SS.lib _$corner.lib] $::env(MACRO_LIBS_SLOW)]
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}
