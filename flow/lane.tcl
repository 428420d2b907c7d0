# Repair may not resize a lane cell, since every line must keep the same cells. The lane
# flops' scan buffers stand in the fence too, but hold repair may size them.
proc lane_masters {} {
  set masters {}
  foreach inst [[[ord::get_db_block] findGroup lane] getInsts] {
    if {[string match *_scan_buffer [$inst getName]]} {
      continue
    }
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc check_lane {masters} {
  set block [ord::get_db_block]
  dict for {name master} $masters {
    set now [[[$block findInst $name] getMaster] getName]
    if {$now ne $master} {
      error "repair changed lane cell $name from $master to $now"
    }
  }
}
