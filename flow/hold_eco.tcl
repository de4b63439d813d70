# Hold repair as an ECO on a routed database, one corner a session
#
# ECO_INPUT and ECO_OUTPUT name the databases, ROUTE_CORNER the corner. Sign-off loads
# one corner at a time, and with both corners loaded repair_timing saw only a fraction of
# the slow corner's hold misses, so each corner gets a session of its own.

set stage_input $::env(ECO_INPUT)
source flow/route_load.tcl
set block [ord::get_db_block]

# Parasitics from the timing session of the input database
# Extraction in this session would drop the router's patches, which detailed routing
# then reads as thousands of minimum-area faults.
read_spef $build/[file rootname $stage_input]_$corner.spef

# Cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Global routing capacity
# The routing stages keep back up to 65% of a layer to speed up detailed routing. Around
# the SRAM pins, where this ECO routes again, that left the incremental global route
# congested, and the detailed router refuses congested guides (DRT-0352).
set_global_routing_layer_adjustment Metal2-Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.1

remove_fillers
global_route -start_incremental

# Hold with the corner's own derates
# The routed clock wires put the SRAM clock pins later than the placement estimate did,
# so their inputs need more delay than the tree stage gave them. scan_en stays free, so
# that shift links are repaired too.
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 5

# Only new and resized cells move
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
set masters {}
foreach inst $changed {
  dict incr masters [[$inst getMaster] getName]
}
puts "hold_eco: [llength $changed] new or resized cells: $masters"

# Wires of every net on a changed cell, rerouted
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} {
      continue
    }
    dict set rerouted [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
# Port and SRAM pin nets too
# The router's own wires to the ports and to the SRAM pins, which sit off the track grid,
# end in a diagonal step that it cannot read back (DRT-1010), so those nets are routed
# again from their guides.
set off_grid {}
foreach bterm [$block getBTerms] {
  lappend off_grid [$bterm getNet]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      lappend off_grid [$iterm getNet]
    }
  }
}
foreach net $off_grid {
  if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} {
    continue
  }
  dict set rerouted [$net getName] 1
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "hold_eco: [dict size $rerouted] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $reports/hold_eco_${corner}_drc.rpt -droute_end_iter 64 -verbose 1

# Up to three rounds while a rerouted net breaks an antenna rule
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  global_connect
  detailed_route -output_drc $reports/hold_eco_${corner}_drc.rpt -droute_end_iter 64 -verbose 1
  incr antenna_rounds
}
puts "hold_eco: $antenna_rounds antenna rounds"

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas -report_file $reports/hold_eco_${corner}_antennas.rpt

set output [file rootname $::env(ECO_OUTPUT)]
write_db $build/$output.odb
write_def $build/$output.def
