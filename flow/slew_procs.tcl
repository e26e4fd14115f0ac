# Slew limit procedures of the ECO stage, sourced by flow/slew_repair.tcl and
# flow/hold_trim.tcl

# The pins over their limit, from the timer's own report at every corner
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 100000
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      if {$pin ni $pins} {
        lappend pins $pin
      }
    } elseif {[string match *VIOLATED* $line]} {
      utl::error FLW 970 "unread slew report line: $line"
    }
  }
  if {[llength $pins] != 0 && [llength $pins] < [sta::max_slew_violation_count]} {
    utl::error FLW 971 "read [llength $pins] slew violators of [sta::max_slew_violation_count]"
  }
  return $pins
}
