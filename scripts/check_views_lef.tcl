# Abstract view check

set failures 0

proc result {ok text} {
  global failures
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc overlaps {box x1 y1 x2 y2} {
  lassign $box left bottom right top
  expr {$left < $x2 && $right > $x1 && $bottom < $y2 && $top > $y1}
}

proc first_of {names} {
  if {![llength $names]} {
    return ""
  }
  return ", first [lindex [lsort -dictionary $names] 0]"
}

# Outline and keep-out of the specification (Floorplan: the rebuilt layout,
# k = 303)
set die_width 251.910
set die_height 167.940
set keepout $::env(ATKA_KEEPOUT)
set keepout_x1 0.0
set keepout_y1 [expr {$die_height - $keepout}]
set keepout_x2 $keepout
set keepout_y2 $die_height

# Read the abstract into the session's database
set abstract $::env(ATKA_CHECK_LEF)
puts "Abstract: $abstract"
read_lef $::env(TECH_LEF)
read_lef $abstract
set master [[ord::get_db] findMaster atka_enc]
if {$master eq "NULL"} {
  puts "FAIL  no macro atka_enc in $abstract"
  exit 1
}
set lef_dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Boxes in um as {left bottom right top layer}
proc box_of {box dbu} {
  list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
    [[$box getTechLayer] getName]
}

proc same_boxes {first second} {
  if {[llength $first] != [llength $second]} {
    return 0
  }
  foreach one [lsort $first] other [lsort $second] {
    foreach a [lrange $one 0 3] b [lrange $other 0 3] {
      if {abs($a - $b) > 0.0005} {
        return 0
      }
    }
    if {[lindex $one 4] ne [lindex $other 4]} {
      return 0
    }
  }
  return 1
}

set lef_pins {}
set lef_uses {}
foreach mterm [$master getMTerms] {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [box_of $box $lef_dbu]
    }
  }
  dict set lef_pins [$mterm getName] $boxes
  dict set lef_uses [$mterm getName] [$mterm getSigType]
}
set lef_obstructions {}
foreach box [$master getObstructions] {
  lappend lef_obstructions [box_of $box $lef_dbu]
}
puts "      [dict size $lef_pins] pins, [llength $lef_obstructions] obstruction boxes"

# Read the routed database
set layout $::env(ATKA_LAYOUT_ODB)
puts "Routed design: $layout"
set db [odb::dbDatabase_create]
odb::read_db $db $layout
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set db_pins {}
foreach bterm [$block getBTerms] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [box_of $box $dbu]
    }
  }
  dict set db_pins [$bterm getName] $boxes
}

# Size
set width [expr {[$master getWidth] / double($lef_dbu)}]
set height [expr {[$master getHeight] / double($lef_dbu)}]
result [expr {abs($width - $die_width) < 0.0005 && abs($height - $die_height) < 0.0005
  && abs([$die dx] / double($dbu) - $width) < 0.0005 && abs([$die dy] / double($dbu) - $height) < 0.0005}] \
  [format "size %.3f x %.3f um, the die of the database and the specification (%.3f x %.3f um)" \
    $width $height $die_width $die_height]

# Pins equal the database's ports
set missing {}
set moved {}
dict for {name boxes} $db_pins {
  if {![dict exists $lef_pins $name]} {
    lappend missing $name
  } elseif {![same_boxes $boxes [dict get $lef_pins $name]]} {
    lappend moved $name
  }
}
set extra {}
foreach name [dict keys $lef_pins] {
  if {![dict exists $db_pins $name]} {
    lappend extra $name
  }
}
result [expr {![llength $missing] && ![llength $extra]}] \
  "every port of the database is a pin and no other ([llength $missing] missing[first_of $missing], [llength $extra] extra[first_of $extra])"
result [expr {![llength $moved]}] \
  "every pin has the shapes and layers of its port in the database ([llength $moved] differ[first_of $moved])"

# Edges and layers of the specification. The AXI write channels lie west of
# the south edge's middle and the read channels east of it.
set middle [expr {$die_width / 2}]
set rules {
  {sin_*}         west  M4 below_keepout
  {cout_*}        east  M4 any
  {s_axi_aw*}     south M5 west_half
  {s_axi_w*}      south M5 west_half
  {s_axi_b*}      south M5 west_half
  {s_axi_ar*}     south M5 east_half
  {s_axi_r*}      south M5 east_half
  {axi_aclk}      south M5 any
  {axi_aresetn}   south M5 any
  {clk}           south M5 any
  {rst_n}         south M5 any
  {scan_*}        north M5 east_of_keepout
  {test_mode}     north M5 east_of_keepout
}
proc edge_of {box} {
  global die_width die_height
  lassign $box left bottom right top
  if {abs($left) < 0.0005} { return west }
  if {abs($right - $die_width) < 0.0005} { return east }
  if {abs($bottom) < 0.0005} { return south }
  if {abs($top - $die_height) < 0.0005} { return north }
  return inside
}
set signal_pins 0
set wrong {}
dict for {name boxes} $lef_pins {
  if {[dict get $lef_uses $name] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set rule ""
  foreach {pattern edge layer where} $rules {
    if {[string match $pattern $name]} {
      set rule [list $edge $layer $where]
      break
    }
  }
  if {$rule eq ""} {
    dict set wrong $name "has no edge in the specification"
    continue
  }
  lassign $rule edge layer where
  foreach box $boxes {
    lassign $box left bottom right top on
    set found [edge_of $box]
    if {$found ne $edge || $on ne $layer} {
      dict set wrong $name "on the $found edge on $on, not the $edge edge on $layer"
    } elseif {$where eq "below_keepout" && $top > $keepout_y1} {
      dict set wrong $name "beside the keep-out"
    } elseif {$where eq "east_of_keepout" && $left < $keepout_x2} {
      dict set wrong $name "beside the keep-out"
    } elseif {$where eq "west_half" && $right > $middle} {
      dict set wrong $name "east of the middle"
    } elseif {$where eq "east_half" && $left < $middle} {
      dict set wrong $name "west of the middle"
    }
  }
}
dict for {name text} $wrong {
  puts "      $name $text"
}
result [expr {$signal_pins > 0 && ![dict size $wrong]}] \
  "$signal_pins signal pins on the edges and layers of the specification, clear of the keep-out"

# Supply pins on M9 only
foreach {name use} {VDD POWER VSS GROUND} {
  set layers {}
  if {[dict exists $lef_pins $name]} {
    set layers [lsort -unique [lmap box [dict get $lef_pins $name] {lindex $box 4}]]
  }
  result [expr {[dict exists $lef_uses $name] && [dict get $lef_uses $name] eq $use && $layers eq "M9"}] \
    "supply pin $name is $use on M9 (layers: [expr {[llength $layers] ? $layers : "none"}])"
}

# Obstructions cover the die outside the keep-out on M1 to M7. The area of
# their union is counted on the grid of their own edges.
proc covered_area {boxes} {
  global die_width die_height keepout_x1 keepout_y1 keepout_x2 keepout_y2
  set xs [list 0.0 $die_width $keepout_x2]
  set ys [list 0.0 $die_height $keepout_y1]
  foreach box $boxes {
    lassign $box left bottom right top
    lappend xs [expr {max(0.0, min($die_width, $left))}] [expr {max(0.0, min($die_width, $right))}]
    lappend ys [expr {max(0.0, min($die_height, $bottom))}] [expr {max(0.0, min($die_height, $top))}]
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
    foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
      set x [expr {($x1 + $x2) / 2}]
      set y [expr {($y1 + $y2) / 2}]
      if {$x < $keepout_x2 && $y > $keepout_y1} {
        continue
      }
      foreach box $boxes {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
          set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
          break
        }
      }
    }
  }
  return $area
}
set outside [expr {$die_width * $die_height - $keepout * $keepout}]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set boxes [lsearch -all -inline -index 4 $lef_obstructions $layer]
  set area [covered_area $boxes]
  result [expr {abs($area - $outside) < 0.01}] \
    [format "%s obstructed over the die outside the keep-out (%.1f of %.1f um2)" $layer $area $outside]
}

# Layers that the block draws on inside the keep-out
set drawn {}
proc note_drawn {box layers} {
  global drawn dbu keepout_x1 keepout_y1 keepout_x2 keepout_y2
  set microns [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  if {[overlaps $microns $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]} {
    foreach layer $layers {
      dict set drawn [$layer getName] 1
    }
  }
}
proc via_layers {via} {
  list [$via getBottomLayer] [$via getTopLayer]
}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWirePathItr]
    $shapes begin $wire
    while {[$shapes getNextPath $path]} {
      while {[$shapes getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          note_drawn $shape [via_layers $via]
        } else {
          note_drawn $shape [list [$shape getTechLayer]]
        }
      }
    }
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        note_drawn $box [via_layers $via]
      } else {
        note_drawn $box [list [$box getTechLayer]]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      note_drawn $box [list [$box getTechLayer]]
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set layers {}
  foreach obstruction [[$inst getMaster] getObstructions] {
    lappend layers [$obstruction getTechLayer]
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend layers [$shape getTechLayer]
      }
    }
  }
  note_drawn $box $layers
}
puts "      layers drawn in the keep-out: [expr {[dict size $drawn] ? [lsort [dict keys $drawn]] : "none"}]"

# The keep-out is open on every layer that the block leaves empty there,
# and covered on every other one
set lef_shapes $lef_obstructions
dict for {name boxes} $lef_pins {
  lappend lef_shapes {*}$boxes
}
set layers [lsort -unique [concat [lmap box $lef_shapes {lindex $box 4}] [dict keys $drawn]]]
set closed {}
set uncovered {}
foreach layer $layers {
  set inside 0
  foreach box [lsearch -all -inline -index 4 $lef_shapes $layer] {
    if {[overlaps $box $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]} {
      set inside 1
      break
    }
  }
  if {[dict exists $drawn $layer] && !$inside} {
    lappend uncovered $layer
  } elseif {![dict exists $drawn $layer] && $inside} {
    lappend closed $layer
  }
}
result [expr {![llength $closed]}] \
  "keep-out open on every layer that the block leaves empty there ([llength $closed] closed[first_of $closed])"
result [expr {![llength $uncovered]}] \
  "keep-out covered on every layer that the block draws on there ([llength $uncovered] open[first_of $uncovered])"

if {$failures} {
  puts "Abstract check: $failures failed"
  exit 1
}
puts "Abstract check: all passed"
