# Clock trees of acq_engine: the core's own trunk to the middle of the band, then trees

set stage_input scan_stitch.odb
source flow/load.tcl
set reports $build/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints with ideal clocks
set ::grade_role slow
read_sdc constraints/func.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Clock wires as Metal4
# The platform's clock wire value is 2.49 ohm/um, about eight times that of a trunk on
# Metal4 or Metal5 at double width. With it, the far sinks looked 0.3 ns later than the
# extracted routing showed, and the balancing built that error into the skew.
set_wire_rc -clock -layer Metal4

# Core trunk
# clk_core enters at the west edge above SB0. A chain of buffers carries it, unbranched,
# to the middle of the logic band, and every core sink hangs below the last buffer.
set trunk_master sg13g2_buf_16
set trunk_stages 4
set core_area [$block getCoreArea]
set south_top 0
set north_bottom [$core_area yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] == [$core_area yMin]} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set halo [expr {round(10.08 * $dbu)}]
set tap_x [expr {([$core_area xMin] + [$core_area xMax]) / 2}]
set tap_y [expr {($south_top + $north_bottom) / 2}]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set start_x [expr {[$core_area xMin] + 10 * $dbu}]
set start_y [expr {max([$pin_box yMin], $south_top + $halo + 4 * $dbu)}]

# The trunk runs east at the pin's height and turns north to the tap over its last stretch
set east_length [expr {$tap_x - $start_x}]
set north_length [expr {$tap_y - $start_y}]
set total_length [expr {$east_length + $north_length}]
set core_clock [$block findNet clk_core]
set sinks [$core_clock getITerms]
set previous $core_clock
set master [[ord::get_db] findMaster $trunk_master]
for {set stage 1} {$stage <= $trunk_stages} {incr stage} {
  set travelled [expr {$total_length * ($stage - 0.5) / $trunk_stages}]
  if {$travelled <= $east_length} {
    set x [expr {round($start_x + $travelled)}]
    set y $start_y
  } else {
    set x $tap_x
    set y [expr {round($start_y + $travelled - $east_length)}]
  }
  set buffer [odb::dbInst_create $block $master clk_core_trunk_$stage]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block clk_core_trunk_${stage}_output]
  $previous setSigType CLOCK
  [$buffer findITerm X] connect $previous
}
set tap_net $previous

# Tap
# The tap drives eight buffers beside it: four feed the core's clock gates, at most seven
# each, two the ungated registers and two the SRAMs' own roots. The gates stand at the
# tap, so each gated tree starts from the middle of the band.
proc add_clock_buffer {block master name x y input} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_output]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  return $output
}

set gates {}
set free_sinks {}
set sram_sinks {}
foreach sink $sinks {
  set inst [$sink getInst]
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend sram_sinks $sink
  } else {
    lappend free_sinks $sink
  }
  $sink disconnect
}

# The core's reset synchroniser stands at the tap
# Placement put it beside rst_core_n, a whole trunk away from the tap, where its clock
# came 0.8 ns after every other sink's. Its output fans out to the whole core anyway.
# Its own tie cell, which placement left beside it, goes along.
foreach sink $free_sinks {
  set inst [$sink getInst]
  if {[string match u_core_reset_sync.* [$inst getName]]} {
    $inst setLocation [expr {$tap_x + 40 * $dbu}] [expr {$tap_y - 20 * $dbu}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2} {
        continue
      }
      foreach driver [$net getITerms] {
        set tie [$driver getInst]
        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[$tie getMaster] getName]]} {
          $tie setLocation [expr {$tap_x + 40 * $dbu}] [expr {$tap_y - 24 * $dbu}]
          $tie setPlacementStatus PLACED
        }
      }
    }
  }
}

set group_count [expr {([llength $gates] + 6) / 7}]

# Ungated registers in two roots, the nearer half and the farther half from the tap
proc tap_distance {sink} {
  global tap_x tap_y
  lassign [[$sink getInst] getLocation] x y
  return [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
}
set ordered {}
foreach sink $free_sinks {
  lappend ordered [list [tap_distance $sink] $sink]
}
set ordered [lsort -integer -index 0 $ordered]
set half [expr {[llength $ordered] / 2}]
set free_roots {}
foreach part {0 1} {
  set free_net [add_clock_buffer $block $trunk_master clk_core_free_$part \
    [expr {$tap_x + 20 * $dbu}] [expr {$tap_y - (6 + 12 * $part) * $dbu}] $tap_net]
  set members [expr {$part == 0 ? [lrange $ordered 0 [expr {$half - 1}]] : [lrange $ordered $half end]}]
  foreach member $members {
    [lindex $member 1] connect $free_net
  }
  lappend free_roots $free_net
}

# Each SRAM gets a root of its own, so that each can be balanced alone
set sram_roots {}
set macros {}
foreach sink $sram_sinks {
  dict lappend macros [[$sink getInst] getName] $sink
}
set sram_feeds {}
foreach half {0 1} {
  lappend sram_feeds [add_clock_buffer $block $trunk_master clk_core_sram_$half \
    [expr {$tap_x + 20 * $dbu}] [expr {$tap_y + (30 + 12 * $half) * $dbu}] $tap_net]
}
set index 0
dict for {macro pins} $macros {
  set root [add_clock_buffer $block $trunk_master clk_core_sram_root_$index \
    [expr {$tap_x + 34 * $dbu}] [expr {$tap_y + (28 + 4 * $index) * $dbu}] [lindex $sram_feeds [expr {$index % 2}]]]
  foreach pin $pins {
    $pin connect $root
  }
  lappend sram_roots $root
  incr index
}
for {set group 0} {$group < $group_count} {incr group} {
  set group_x [expr {$tap_x - 20 * $dbu}]
  set group_y [expr {round($tap_y + ($group - ($group_count - 1) / 2.0) * 25 * $dbu)}]
  set group_net [add_clock_buffer $block $trunk_master clk_core_gates_$group $group_x $group_y $tap_net]
  set members [lrange $gates [expr {$group * 7}] [expr {$group * 7 + 6}]]
  set index 0
  foreach gate $members {
    $gate setLocation [expr {$group_x - (12 + 10 * ($index % 2)) * $dbu}] [expr {$group_y + ($index - 3) * 4 * $dbu}]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $group_net
    incr index
  }
}
puts "cts: trunk of $trunk_stages $trunk_master over [format %.0f [expr {$total_length / $dbu}]] um, tap at\
  ([format %.1f [expr {$tap_x / double($dbu)}]], [format %.1f [expr {$tap_y / double($dbu)}]]) um,\
  [llength $gates] clock gates in $group_count groups, [llength $free_sinks] ungated registers, [llength $sram_sinks] SRAM clock pins"
detailed_placement
global_connect

# clk_sample root
# The front end's clock gate and the sample buffers' write clocks would share one macro
# net under the tree builder, which leaves those SRAM clock pins on a trunk. A buffer at
# the port feeds the gate, the SRAMs and the registers through one buffer each.
set sample_net [$block findNet clk_sample]
set sample_box [[lindex [[$block findBTerm clk_sample] getBPins] 0] getBBox]
set sample_x [expr {[$core_area xMin] + 30 * $dbu}]
set sample_y [expr {([$sample_box yMin] + [$sample_box yMax]) / 2}]
set sample_gate {}
set sample_srams {}
set sample_registers {}
foreach sink [$sample_net getITerms] {
  set inst [$sink getInst]
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    lappend sample_gate $sink
  } elseif {[[$inst getMaster] isBlock]} {
    lappend sample_srams $sink
  } else {
    lappend sample_registers $sink
  }
  $sink disconnect
}
set sample_root [add_clock_buffer $block $trunk_master clk_sample_root $sample_x $sample_y $sample_net]
set sample_groups {}
foreach {name members offset} [list clk_sample_gate $sample_gate 0 clk_sample_sram $sample_srams 8 clk_sample_registers $sample_registers -8] {
  set group_net [add_clock_buffer $block $trunk_master $name [expr {$sample_x + 15 * $dbu}] [expr {$sample_y + $offset * $dbu}] $sample_root]
  foreach sink $members {
    $sink connect $group_net
  }
  dict set sample_groups $name $group_net
}
detailed_placement

# Trees
# With -clk_nets the tree builder leaves the trunk alone. A net behind a clock gate gets a
# tree only when it is listed, so every gated net is listed too. IHP's fanout limit of 8
# holds on clocks, hence the cluster size. Dummy loads are left out, because a buffer on
# an SRAM's clock net would make it a trunk. Each cluster of at most 7 sinks within 60 um
# gets an sg13g2_buf_8. Left to itself the builder put sg13g2_buf_16 there, and those 1,255
# leaf and branch buffers drew most of the clock network's 61% of the block's power. The
# eighth load that the fanout limit allows stays free for a spare flop of a later fix.
set tree_nets [list clk_ahb]
foreach root $free_roots {
  lappend tree_nets [$root getName]
}
foreach name {clk_sample_sram clk_sample_registers} {
  lappend tree_nets [[dict get $sample_groups $name] getName]
}
foreach root $sram_roots {
  lappend tree_nets [$root getName]
}
foreach inst [$block getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_8 -sink_clustering_enable -sink_clustering_size 7 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 300 -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# SRAM clock pins
# The SRAMs' fast views allow 0.38 ns of slew at a clock pin, and the tree ends on a
# long wire at the far ones. Each SRAM clock pin gets its own buffer just outside the
# macro's keep-out, on the pin's side.
set pin_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach name {A_CLK B_CLK} {
    set pin [$inst findITerm $name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$pin getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$box yMin] == [$core_area yMin]} {
      set y [expr {[$box yMax] + $halo + 2 * $dbu}]
    } else {
      set y [expr {[$box yMin] - $halo - 6 * $dbu}]
    }
    set feed [$pin getNet]
    $pin disconnect
    set leaf [add_clock_buffer $block sg13g2_buf_8 clk_sram_pin_[incr pin_count] $x $y $feed]
    $pin connect $leaf
  }
}
puts "cts: $pin_count SRAM clock pins buffered at the pin"

# Fanout of 8 on the trees' own buffers
# The tree builder drives up to 16 branches from a root buffer. Such a buffer gets
# copies beside it, each driving at most eight of the branches, nearest first.
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set buffer [$driver getInst]
  set location [$buffer getLocation]
  set input [[$buffer findITerm A] getNet]
  set loads [lsort -integer -index 0 $loads]
  for {set first 8} {$first < [llength $loads]} {incr first 8} {
    set name [$buffer getName]_split_[incr split_count]
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    $copy setLocation {*}$location
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $input
    set branch [odb::dbNet_create $block ${name}_output]
    $branch setSigType CLOCK
    [$copy findITerm X] connect $branch
    foreach load [lrange $loads $first [expr {$first + 7}]] {
      set iterm [lindex $load 1]
      $iterm disconnect
      $iterm connect $branch
    }
  }
}
puts "cts: $split_count buffers added for the fanout limit"

# A free load on every register leaf
# The tree builder's copies of a root buffer can drive eight flops of their own, which
# leaves no load for a spare flop of a later fix. Such a leaf is split evenly between
# its driver and a copy of it beside it, at most seven flops each.
set leaf_split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads {}
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
      if {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        incr flops
      }
    }
  }
  if {$flops == 0 || [llength $loads] < 8} {
    continue
  }
  set buffer [$driver getInst]
  set location [$buffer getLocation]
  set input [[$buffer findITerm A] getNet]
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + 6) / 7}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first $size} {$first < [llength $loads]} {incr first $size} {
    set name [$buffer getName]_leaf_[incr leaf_split_count]
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    $copy setLocation {*}$location
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $input
    set branch [odb::dbNet_create $block ${name}_output]
    $branch setSigType CLOCK
    [$copy findITerm X] connect $branch
    foreach load [lrange $loads $first [expr {$first + $size - 1}]] {
      set iterm [lindex $load 1]
      $iterm disconnect
      $iterm connect $branch
    }
  }
}
puts "cts: $leaf_split_count buffers added for a free load on register leaves"
detailed_placement
global_connect

# Timing with the tree
# Port budgets follow the tree, so the SDC is read again once clocks are propagated.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# Root balancing
# The tree builder balances no tree against another, and the ungated sinks and the small
# gated trees come out early. Each early root gets a chain of buffers at its driver, so
# that its latest sink lands within one stage of the core's latest.
source flow/clock_arrivals.tcl
set balance_master sg13g2_buf_8
set roots [list {*}$free_roots {*}$sram_roots]
foreach gate $gates {
  lappend roots [[$gate findITerm GCLK] getNet]
}
proc root_latest {root} {
  set latest ""
  foreach name [clock_leaf_pins $root] {
    set time [clock_rising_arrival [get_pins $name] max]
    if {$time ne "" && ($latest eq "" || $time > $latest)} {
      set latest $time
    }
  }
  return $latest
}
set delay_count 0
proc delay_root {block master root count} {
  global delay_count
  for {set stage 0} {$stage < $count} {incr stage} {
    set driver [$root getFirstOutput]
    set location [[$driver getInst] getLocation]
    set name clk_core_delay_[incr delay_count]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    set feed [odb::dbNet_create $block ${name}_output]
    $feed setSigType CLOCK
    $driver disconnect
    $driver connect $feed
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $root
  }
}

set unit [sta::time_sta_ui 1.0]
foreach pass {1 2} {
  sta::worst_slack_cmd max
  set latest {}
  foreach root $roots {
    dict set latest [$root getName] [expr {[root_latest $root] * $unit}]
  }
  set core_latest [tcl::mathfunc::max {*}[dict values $latest]]
  # The second pass only trims, and a longer stage estimate keeps it from overshooting
  set stage_delay [expr {$pass == 1 ? 0.13 : 0.16}]
  set added 0
  foreach root $roots {
    set count [expr {int(($core_latest - [dict get $latest [$root getName]]) / $stage_delay)}]
    if {$count > 0} {
      delay_root $block $balance_master $root $count
      incr added $count
    }
    puts [format "cts: pass %d root %s latest %.3f ns, %d delay stages" $pass [$root getName] [dict get $latest [$root getName]] $count]
  }
  puts "cts: pass $pass, latest core sink [format %.3f $core_latest] ns, $added delay stages added"
  detailed_placement
  estimate_parasitics -placement
}
global_connect
write_db $build/cts_tree.odb

# SRAM inputs at the end of long wires
# The global routes read the long Metal5 wires to the SRAM data pins at a third of their
# extracted capacitance (0.06 against 0.15 pF on 611 um, run 6), beside the parallel bus
# and the macro straps, so repair never saw their slew (0.75 ns against the SRAM's 0.595
# ns). An SRAM input more than 300 um from its driver gets a buffer at the macro's pin
# edge.
proc buffer_far_sram_inputs {distance_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set halo 10.08
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set south_row [expr {[$inst getOrient] eq "MX"}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] != 2} {
        continue
      }
      set driver NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq "NULL"} {
        continue
      }
      lassign [$driver getAvgXY] ok driver_x driver_y
      lassign [$iterm getAvgXY] ok pin_x pin_y
      if {abs($driver_x - $pin_x) + abs($driver_y - $pin_y) < $distance_um * $dbu} {
        continue
      }
      set name sram_input_[incr count]
      set buffer [odb::dbInst_create $block $master $name]
      set y [expr {$south_row ? [$box yMax] + int(($halo + 2) * $dbu) : [$box yMin] - int(($halo + 6) * $dbu)}]
      $buffer setLocation $pin_x $y
      $buffer setPlacementStatus PLACED
      $iterm disconnect
      [$buffer findITerm A] connect $net
      set output [odb::dbNet_create $block ${name}_output]
      [$buffer findITerm X] connect $output
      $iterm connect $output
    }
  }
  return $count
}
puts "cts: [buffer_far_sram_inputs 300] SRAM inputs buffered at the pin edge"

# Design repair on the moved reset synchroniser's wires
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10

# Timing repair
# scan_en stays free while hold is repaired, so that the shift links between flops of
# different branches are mended too. Hold is repaired with each corner's own derates,
# slow first, where the SRAM inputs need the most.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.05 -skip_last_gasp -skip_gate_cloning
unset_case_analysis [get_ports scan_en]
foreach role {slow fast} {
  set ::grade_role $role
  source constraints/grade.tcl
  estimate_parasitics -placement
  repair_timing -hold -hold_margin 0.05 -allow_setup_violations
}
set ::grade_role slow
source constraints/grade.tcl
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.05 -skip_last_gasp -skip_gate_cloning
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Trunk rule, and SRAM clock pins on leaf nets
set trunks [grade_apply_trunk_rule]
puts "cts: trunk rule on [llength $trunks] nets"
set register_pins {CLK A_CLK B_CLK}
set off_leaf {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_master [[$load getInst] getMaster]
      set clock_pin [expr {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] in $register_pins}]
      if {!$clock_pin || !([$load_master isBlock] || [string match sg13g2_sdf* [$load_master getName]])} {
        lappend off_leaf "[$inst getName]/$pin"
        break
      }
    }
  }
}
if {[llength $off_leaf]} {
  error "cts: SRAM clock pins on nets that are not leaves: $off_leaf"
}
puts "cts: every SRAM clock pin is on a leaf net"

write_db $build/cts.odb
