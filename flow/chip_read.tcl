# The block's abstract read as chip integration reads it: placed in a chip with one buffer
# per pin, and every net routed to its block pin

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
set out $::env(CHIP_OUT)
file mkdir $out

# A Tcl error anywhere ends the session without a summary line, which also counts as a failure
proc fail {message} {
  puts "chip_read: FAIL $message"
  exit 1
}

set step_start [clock milliseconds]
proc step_done {name} {
  set now [clock milliseconds]
  puts [format "chip_read: step %s %.1f s" $name [expr {($now - $::step_start) / 1000.0}]]
  set ::step_start $now
}

# Libraries and netlist
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(CHIP_LEF)
read_liberty $::env(CELL_LIB)
read_liberty $::env(CHIP_LIB)
read_verilog $::env(CHIP_NETLIST)
link_design acq_engine_chip

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro [$block findInst u_block]
if {$macro eq "NULL"} {
  fail "no instance u_block in the chip netlist"
}
set master [$macro getMaster]
set block_width [expr {double([$master getWidth]) / $dbu}]
set block_height [expr {double([$master getHeight]) / $dbu}]

# Die of the block and its margin
# The margins are whole sites and rows (125 sites, 16 rows), so that the block's own track
# grid, which starts at its origin, falls on the chip's tracks.
set margin_x 60.0
set margin_y 60.48
set die_width [expr {$block_width + 2 * $margin_x}]
set die_height [expr {$block_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height"

# Tracks
# The platform's own tracks miss the cells' grid, so Metal1 to Metal5 share one grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Block, fixed (FIRM is the database's name for DEF's FIXED)
place_inst -name u_block -location "$margin_x $margin_y" -orientation R0 -status FIRM

# Halo, rows and blockage
# Five sites and one row keep the buffers' wells clear of whatever the block has at its edge.
set halo_x 2.4
set halo_y 3.78
odb::dbBox_create $macro [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
  [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
set outline [$macro getBBox]
odb::dbBlockage_create $block [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]

# Block pins, their nets, edges and tracks
set block_pins {}
set off_grid 0
foreach iterm [$macro getITerms] {
  if {[$iterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [[$iterm getMTerm] getName]
  if {[$iterm getNet] eq "NULL"} {
    fail "block pin $name is not connected in the chip netlist"
  }
  set geometries [$iterm getGeometries]
  if {[llength $geometries] != 1} {
    fail "block pin $name has [llength $geometries] shapes, one expected"
  }
  lassign [lindex $geometries 0] layer rect
  set x1 [$rect xMin]
  set y1 [$rect yMin]
  set x2 [$rect xMax]
  set y2 [$rect yMax]
  set edge inside
  if {$x1 == [$outline xMin]} {
    set edge west
  } elseif {$x2 == [$outline xMax]} {
    set edge east
  } elseif {$y1 == [$outline yMin]} {
    set edge south
  } elseif {$y2 == [$outline yMax]} {
    set edge north
  }
  if {![info exists tracks([$layer getName])]} {
    set grid [$block findTrackGrid $layer]
    set tracks([$layer getName]) [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
  }
  if {[$layer getDirection] eq "VERTICAL"} {
    set center [expr {($x1 + $x2) / 2}]
  } else {
    set center [expr {($y1 + $y2) / 2}]
  }
  if {$center in $tracks([$layer getName])} {
    set grid_note ""
  } else {
    set grid_note ", off the track grid"
    incr off_grid
  }
  dict set block_pins $name [dict create iterm $iterm net [$iterm getNet] layer [$layer getName] \
    box [list $x1 $y1 $x2 $y2] edge $edge grid_note $grid_note]
}
puts "chip_read: [dict size $block_pins] signal pins on u_block, $off_grid of them off the chip's track grid"
step_done floorplan

# Buffers, then the top ports next to them
# The ports stay out of global placement, which would otherwise pull each buffer towards a
# port that place_pins had put anywhere on the edge.
global_placement -skip_io
place_pins -hor_layers Metal3 -ver_layers Metal2
detailed_placement
check_placement -verbose
step_done place

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal2 straps over the block, dropped onto its TopMetal1 supply pins
define_pdn_grid -name block -macro -instances u_block -grid_over_boundary
add_pdn_stripe -grid block -layer TopMetal2 -width 5.0 -pitch 60.0 -offset 30.0
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen
step_done power

# Routing layers and capacity
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_route -verbose -congestion_report_file $out/groute_congestion.rpt
step_done global_route

# Detailed route, with the router's messages also in a file
# A pin without an access point stops the router at the first one it meets. Such a pin's
# net is emptied (a buffer pin left alone on it would stop the router too) and the nets are
# routed again, so that every such pin gets named and the others still get checked. After
# ten rounds the rest goes unchecked.
set droute_log $out/droute.log
set drc_report $out/droute_drc.rpt
file delete -force $droute_log $drc_report
set unreachable {}
set droute_rounds 0
set violations {}
while {1} {
  incr droute_rounds
  utl::teeFileAppendBegin $droute_log
  set stopped [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} droute_message]
  utl::teeFileEnd
  if {!$stopped} {
    set violations [detailed_route_num_drvs]
    break
  }
  set log [open $droute_log]
  set named {}
  foreach line [split [read $log] "\n"] {
    if {[regexp {No access point for u_block/(\S+)} $line -> pin] && $pin ni $unreachable && $pin ni $named} {
      lappend named $pin
    }
  }
  close $log
  if {![llength $named] || ![dict exists $block_pins [lindex $named 0]]} {
    puts "chip_read: detailed_route stopped: $droute_message"
    break
  }
  foreach pin $named {
    lappend unreachable $pin
    foreach iterm [[dict get $block_pins $pin net] getITerms] {
      $iterm disconnect
    }
  }
  puts "chip_read: no access point for [join $named { }], their nets emptied"
  if {$droute_rounds >= 10} {
    break
  }
  global_route -verbose
}
step_done detailed_route
write_db $out/chip_routed.odb

# Checks

proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      lappend shapes [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# 2 where a shape overlaps the box, 1 where one only meets its edge, 0 otherwise
proc contact {shapes layer box} {
  lassign $box x1 y1 x2 y2
  set found 0
  foreach shape $shapes {
    lassign $shape layers sx1 sy1 sx2 sy2
    if {$layer ni $layers || $sx1 > $x2 || $sx2 < $x1 || $sy1 > $y2 || $sy2 < $y1} {
      continue
    }
    if {$sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
      return 2
    }
    set found 1
  }
  return $found
}

# Signal nets, each wire touching every terminal of its net
set signal_nets 0
set routed_nets 0
set high_wires 0
set net_shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_nets
  set shapes [wire_shapes $net]
  dict set net_shapes [$net getName] $shapes
  foreach shape $shapes {
    if {[llength [lindex $shape 0]] == 1 && [lindex $shape 0] in {TopMetal1 TopMetal2}} {
      incr high_wires
    }
  }
  set terminals {}
  foreach iterm [$net getITerms] {
    set boxes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
    }
    lappend terminals $boxes
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
    lappend terminals $boxes
  }
  set reached 0
  foreach boxes $terminals {
    foreach box $boxes {
      if {[contact $shapes {*}$box]} {
        incr reached
        break
      }
    }
  }
  if {[llength $shapes] && [llength $terminals] && $reached == [llength $terminals]} {
    incr routed_nets
  }
}
puts "chip_read: $signal_nets signal nets, $routed_nets routed, $high_wires signal wires on TopMetal1 or TopMetal2"

# Block pins
set pin_report [open $out/chip_read_pins.txt w]
set pins_routed 0
set no_wire {}
array set contacts {1 0 2 0}
foreach name [lsort -dictionary [dict keys $block_pins]] {
  dict with block_pins $name {
    set um [lmap value $box {format %.3f [expr {$value / double($dbu)}]}]
    if {$name in $unreachable} {
      set verdict "FAIL $name $layer $edge ($um): no access point$grid_note"
    } else {
      set kind [contact [dict get $net_shapes [$net getName]] $layer $box]
      if {!$kind} {
        set verdict "FAIL $name $layer $edge ($um): no wire of [$net getName] on the pin$grid_note"
        lappend no_wire $name
      } else {
        set verdict "PASS $name $layer $edge ($um): wire [lindex {{} {on its edge} overlapping} $kind]$grid_note"
        incr pins_routed
        incr contacts($kind)
      }
    }
  }
  puts $pin_report $verdict
}
close $pin_report
puts "chip_read: block pins met by a wire overlapping the pin $contacts(2), by a wire on its edge only $contacts(1)"

# Supply pins, each TopMetal1 shape with a TopVia2 from the chip's straps
set power_faults {}
foreach obstruction [$master getObstructions] {
  if {[[$obstruction getTechLayer] getName] eq "TopMetal2"} {
    lappend power_faults "obstruction on TopMetal2"
    break
  }
}
foreach {pin_name net_name} {VDD VDD VSS VSS} {
  set iterm [$macro findITerm $pin_name]
  if {$iterm eq "NULL"} {
    lappend power_faults "no pin $pin_name"
    continue
  }
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
    lappend power_faults "$pin_name not on net $net_name"
    continue
  }
  set vias {}
  foreach swire [[$iterm getNet] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"} {
        lappend vias [list TopMetal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set shapes 0
  set fed 0
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    incr shapes
    incr fed [expr {[contact $vias [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]] == 2}]
  }
  puts "chip_read: $pin_name $fed of $shapes pin shapes take a TopVia2 ([llength $vias] vias)"
  if {!$shapes || $fed < $shapes} {
    lappend power_faults "$pin_name [expr {$shapes - $fed}] of $shapes shapes without a TopVia2"
  }
}
step_done checks

# Summary
set total [dict size $block_pins]
if {$violations eq ""} {
  set counted "violations not counted"
} else {
  set counted "$violations violations"
}
set faults {}
if {[llength $unreachable]} {
  lappend faults "no access point: [join $unreachable { }]"
}
if {[llength $no_wire] > 10} {
  lappend faults "no wire on: [join [lrange $no_wire 0 9] { }] and [expr {[llength $no_wire] - 10}] more"
} elseif {[llength $no_wire]} {
  lappend faults "no wire on: [join $no_wire { }]"
}
if {$violations eq ""} {
  lappend faults "detailed route did not finish after $droute_rounds rounds"
}
if {$routed_nets < $signal_nets} {
  lappend faults "[expr {$signal_nets - $routed_nets}] of $signal_nets signal nets not routed to every terminal"
}
if {$high_wires} {
  lappend faults "$high_wires signal wires above Metal5"
}
if {[llength $power_faults]} {
  lappend faults "supply: [join $power_faults {, }]"
}
if {!$total} {
  lappend faults "no signal pin on u_block"
}
if {![llength $faults] && $violations == 0 && $pins_routed == $total} {
  puts "chip_read: PASS $pins_routed of $total block pins routed, 0 violations"
  exit 0
}
fail "$pins_routed of $total block pins routed, $counted[expr {[llength $faults] ? "; [join $faults {; }]" : ""}]"
