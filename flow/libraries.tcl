set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

if {[info exists ::env(CORNER)] && $::env(CORNER) eq "FF"} {
  set cell_libs $::env(LIB_FAST)
  set macro_libs [string map {_SS.lib _FF.lib} $::env(MACRO_LIBS_SLOW)]
} else {
  set cell_libs $::env(LIB_SLOW)
  set macro_libs $::env(MACRO_LIBS_SLOW)
}
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}
