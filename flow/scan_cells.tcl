# Scan cell choices

namespace eval vrd {
  # Scan enables per leaf buffer, and leaves per branch buffer
  variable scan_enable_fanout 24
  variable scan_branch_fanout 16
  variable scan_buffer BUFx4f_ASAP7_75t_L
  variable lockup_latch DLLx1_ASAP7_75t_L
}

# Scan twin of a flip-flop master, or nothing if it has none
proc vrd::scan_twin {master_name} {
  if {[regexp {^DFFHQN(x[123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    return SDFH${drive}_ASAP7_75t_$vt
  }
  if {[regexp {^DFFHQx4_ASAP7_75t_(\w+)$} $master_name -> vt]} {
    return SDFHx4_ASAP7_75t_$vt
  }
  return ""
}

# Reason why a flip-flop stays out of scan, or nothing for other cells
proc vrd::nonscan_reason {master} {
  set name [$master getName]
  if {![regexp {^DFF} $name]} {
    return ""
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ni {CLK D}} {
      return "asynchronous set or reset pin [$mterm getName]"
    }
  }
  if {[regexp {^DFFL} $name]} {
    return "falling-edge flop"
  }
  if {[vrd::scan_twin $name] eq ""} {
    return "no scan twin"
  }
  return ""
}

proc vrd::master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
