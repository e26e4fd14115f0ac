# ECO 1 fill and final database
#
# Puts back every filler cell of release 1.0 that no new cell covers, under
# its own name, fills the gaps left by the removed and moved cells with new
# fillers, and writes 6_1_fill for the flow's final report and GDS.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ATKA_ECO1_INPUT).odb $::env(ATKA_ECO1_INPUT).sdc
set block [ord::get_db_block]
set db [ord::get_db]
set work $::env(ATKA_ECO1_WORK)

# Index the new cells by row
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set occupied [dict create]
set stream [open $work/cells_added.txt]
foreach line [split [read $stream] "\n"] {
  if {$line eq ""} {
    continue
  }
  set inst [$block findInst [lindex [regexp -all -inline {\S+} $line] 0]]
  if {$inst eq "NULL"} {
    utl::error FLW 1131 "new cell [lindex $line 0] is missing"
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}
close $stream

# Restore each filler that no new cell overlaps
set restored 0
set dropped {}
set stream [open $work/fillers.txt]
foreach line [split [read $stream] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign [regexp -all -inline {\S+} $line] name master_name x y orient
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $occupied $y]} {
    foreach span [dict get $occupied $y] {
      lassign $span left right
      if {$left < $x_max && $right > $x} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    lappend dropped $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $stream
set stream [open $work/fillers_removed.txt w]
foreach name $dropped {
  puts $stream $name
}
close $stream
puts "Restored $restored filler cells; [llength $dropped] lie under new cells"

# Fill what is left and join the supplies
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
