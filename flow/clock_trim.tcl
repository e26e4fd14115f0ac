# Clock balance trim on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ATKA_TRIM_INPUT).odb $::env(ATKA_TRIM_INPUT).sdc
source $::env(ATKA_ROOT)/flow/clock_procs.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/atka_clock_trim.rpt
set limit $::env(ATKA_BALANCE_LIMIT)

# The routed wires' parasitics, extracted with the platform's rules in a
# session of its own (flow/eco_extract.tcl), since extraction drops the
# wires' patches from the database that this session writes
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ATKA_TRIM_SPEF)
}
report_worst_slack -max
report_worst_slack -min

# Mean register arrival of the core clock, gated branches included, and of
# the AXI registers, at both corners
set trees [tree_arrivals]
set core_mean {}
foreach corner $::env(CORNERS) {
  dict set core_mean $corner [port_mean $trees clk $corner]
}
set axi_pins [get_pins -of_objects [all_registers -clock axi_clk] -filter "is_register_clock==1"]

proc write_means {channel title axi_mean} {
  global core_mean
  puts $channel $title
  dict for {corner core} $core_mean {
    set axi [dict get $axi_mean $corner]
    puts $channel [format "  %-5s clk %6.1f ps  axi_clk %6.1f ps  apart %+6.1f ps" \
      $corner $core $axi [expr {$axi - $core}]]
  }
}

set channel [open $report w]
set axi_mean [mean_arrival $axi_pins]
write_means $channel "Mean register clock arrival, extracted" $axi_mean
set offset [worst_offset $axi_mean $core_mean]
puts "Clock trees [format %.1f $offset] ps apart before the trim"

# Swap the threshold voltage of the AXI delay chain's buffers, one at a
# time, for the flavour that brings the worse corner closest. The flavours
# share a layout, so the routing stays as it is.
set chain {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_axi_delay_* [$inst getName]]} {
    lappend chain $inst
  }
}
puts $channel "Trimming a chain of [llength $chain] buffers"
set swaps 0
while {$offset > $limit / 2.0} {
  set best ""
  set best_offset $offset
  foreach inst $chain {
    set master [[$inst getMaster] getName]
    regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> stem flavour
    foreach other {L R SL} {
      if {$other eq $flavour} {
        continue
      }
      replace_cell [$inst getName] $stem$other
      set trial [mean_arrival $axi_pins]
      if {[worst_offset $trial $core_mean] < $best_offset - 0.05} {
        set best [list $inst $stem$other]
        set best_offset [worst_offset $trial $core_mean]
      }
      replace_cell [$inst getName] $master
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best inst cell
  puts $channel [format "  %-28s %s -> %s, %.1f ps apart" [$inst getName] \
    [[$inst getMaster] getName] $cell $best_offset]
  replace_cell [$inst getName] $cell
  set axi_mean [mean_arrival $axi_pins]
  set offset $best_offset
  incr swaps
}
write_means $channel "After $swaps swaps" $axi_mean
close $channel

# Report the timing after the trim
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -format end >> $report
  report_checks -path_delay min -scenes $corner -format end >> $report
}
puts "Clock trees [format %.1f $offset] ps apart after $swaps swaps"
if {$offset > $limit} {
  utl::warn FLW 950 "clock trees still [format %.1f $offset] ps apart, above $limit ps"
}

# Hold at the target on the extracted parasitics
source $::env(ATKA_ROOT)/flow/hold_trim.tcl

# Neither trim may leave a slew over its limit
set slew_count [sta::max_slew_violation_count]
puts "Max slew violations after the trims: $slew_count"
if {$slew_count} {
  report_check_types -max_slew -violators -max_count 20
  utl::warn FLW 951 "$slew_count pins over their slew limit after the trims"
}

# Write the trimmed database
write_db $::env(RESULTS_DIR)/$::env(ATKA_TRIM_OUTPUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ATKA_TRIM_OUTPUT).sdc
