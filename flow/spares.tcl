# Spare cells for metal-only fixes, added after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_area [$block getCoreArea]

# Grid pitch
# Every point of a tile lies within half the tile's diagonal of its centre. Tiles of at
# most 205 um a side keep that under 145 um, which leaves at least 5 um of the 150 um
# reach for the cluster's own offset from the centre, from row snapping and legalisation.
set spare_reach 150.0
set tile_limit [expr {($spare_reach - 5.0) * sqrt(2.0) * $dbu}]

# Cluster contents
# One list per placement row, each cell with its name, master and tie level per input.
# Each input is tied to the level a fix most likely wants on a pin it leaves unused: a
# NAND2 tied high becomes an inverter when one input is taken, a NOR2 tied low likewise.
# The flop's clock and reset are tied low, so it holds Q at 0 and is on no clock net.
set cluster_rows {
  {
    {sdfrbp sg13g2_sdfrbp_1 {D lo SCD lo SCE lo CLK lo RESET_B lo}}
  }
  {
    {inv sg13g2_inv_1 {A lo}}
    {inv sg13g2_inv_1 {A lo}}
    {nand2 sg13g2_nand2_1 {A hi B hi}}
    {nand2 sg13g2_nand2_1 {A hi B hi}}
    {nor2 sg13g2_nor2_1 {A lo B lo}}
    {nor2 sg13g2_nor2_1 {A lo B lo}}
  }
  {
    {buf8 sg13g2_buf_8 {A lo}}
    {mux2 sg13g2_mux2_1 {A0 lo A1 lo S lo}}
    {xor2 sg13g2_xor2_1 {A lo B lo}}
    {a21oi sg13g2_a21oi_1 {A1 hi A2 lo B1 lo}}
    {o21ai sg13g2_o21ai_1 {A1 lo A2 hi B1 hi}}
  }
}
set tie_cells {hi {tiehi sg13g2_tiehi L_HI} lo {tielo sg13g2_tielo L_LO}}

# Tie cells
# The Liberty's fanout limit is 8, so each level gets as many tie cells as its loads
# need, with the loads shared evenly. They stand in the middle row, which then holds
# most of the cells, so that the mean of the cells' centres stays on the grid point.
set tie_loads {hi 0 lo 0}
foreach row $cluster_rows {
  foreach cell $row {
    foreach {pin level} [lindex $cell 2] {
      dict incr tie_loads $level
    }
  }
}
set tie_count {}
foreach level {hi lo} {
  dict set tie_count $level [expr {([dict get $tie_loads $level] + 7) / 8}]
  for {set index 0} {$index < [dict get $tie_count $level]} {incr index} {
    lassign [dict get $tie_cells $level] kind master
    lset cluster_rows 1 end+1 [list $kind $master {}]
  }
}

# Keep-outs: macros with their halos, and hard placement blockages
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend keep_outs [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    continue
  }
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Free areas
# The core is cut into slabs at every keep-out edge. Each slab's free spans are the core
# width less the keep-outs, and spans of equal width in touching slabs are joined.
set edges [list [$core_area yMin] [$core_area yMax]]
foreach keep_out $keep_outs {
  foreach y [list [lindex $keep_out 1] [lindex $keep_out 3]] {
    if {$y > [$core_area yMin] && $y < [$core_area yMax]} {
      lappend edges $y
    }
  }
}
set edges [lsort -integer -unique $edges]
set areas {}
for {set slab 0} {$slab < [llength $edges] - 1} {incr slab} {
  set bottom [lindex $edges $slab]
  set top [lindex $edges $slab+1]
  set spans [list [list [$core_area xMin] [$core_area xMax]]]
  foreach keep_out $keep_outs {
    lassign $keep_out left lower right upper
    if {$lower >= $top || $upper <= $bottom} {
      continue
    }
    set remaining {}
    foreach span $spans {
      lassign $span start end
      if {$right <= $start || $left >= $end} {
        lappend remaining $span
        continue
      }
      if {$left > $start} {
        lappend remaining [list $start $left]
      }
      if {$right < $end} {
        lappend remaining [list $right $end]
      }
    }
    set spans $remaining
  }
  foreach span $spans {
    lassign $span start end
    set joined 0
    for {set index 0} {$index < [llength $areas]} {incr index} {
      lassign [lindex $areas $index] left lower right upper
      if {$left == $start && $right == $end && $upper == $bottom} {
        lset areas $index 3 $top
        set joined 1
      }
    }
    if {!$joined} {
      lappend areas [list $start $bottom $end $top]
    }
  }
}
set areas [lsort -integer -index 1 [lsort -integer -index 0 $areas]]

# Rows by height, for laying out a cluster
set site_width 0
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] $row
  set site_width [[$row getSite] getWidth]
  set row_height [expr {[$box yMax] - [$box yMin]}]
}
proc row_under {rows_at y start end} {
  if {![dict exists $rows_at $y]} {
    return NULL
  }
  foreach row [dict get $rows_at $y] {
    set box [$row getBBox]
    if {[$box xMin] <= $start && [$box xMax] >= $end} {
      return $row
    }
  }
  return NULL
}

# Cluster size
set db [ord::get_db]
set row_widths {}
foreach cells $cluster_rows {
  set row_width 0
  foreach cell $cells {
    set row_width [expr {$row_width + [[$db findMaster [lindex $cell 1]] getWidth]}]
  }
  lappend row_widths $row_width
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]
set cluster_height [expr {[llength $cluster_rows] * $row_height}]

# Clusters at the tile centres
set cluster 0
set spare_area 0
foreach area $areas {
  lassign $area left lower right upper
  set width [expr {$right - $left}]
  set height [expr {$upper - $lower}]
  if {$width < 2 * $cluster_width || $height < 2 * $cluster_height} {
    puts [format "spares: free area %.2f x %.2f um at (%.2f, %.2f) is too small for a cluster" \
      [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] [expr {$left / double($dbu)}] [expr {$lower / double($dbu)}]]
    continue
  }
  set columns [expr {int(ceil($width / $tile_limit))}]
  set tiers [expr {int(ceil($height / $tile_limit))}]
  puts [format "spares: free area %.2f x %.2f um at (%.2f, %.2f), %d x %d tiles of %.1f x %.1f um" \
    [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] [expr {$left / double($dbu)}] [expr {$lower / double($dbu)}] \
    $columns $tiers [expr {$width / double($columns * $dbu)}] [expr {$height / double($tiers * $dbu)}]]

  for {set tier 0} {$tier < $tiers} {incr tier} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$left + round(($column + 0.5) * $width / $columns)}]
      set y [expr {$lower + round(($tier + 0.5) * $height / $tiers)}]
      set prefix [format spare_c%03d $cluster]

      # The cluster's rows: the one under the tile centre, and one either side
      set centre_row ""
      foreach row_y [dict keys $rows_at] {
        if {$row_y <= $y && $y < $row_y + $row_height} {
          set centre_row $row_y
        }
      }
      if {$centre_row eq ""} {
        error [format "spares: cannot place %s, no row at (%.2f, %.2f)" $prefix [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
      set first_row [expr {$centre_row - ([llength $cluster_rows] / 2) * $row_height}]

      # Tie cells and their nets
      set tie_nets {}
      foreach level {hi lo} {
        for {set index 0} {$index < [dict get $tie_count $level]} {incr index} {
          set net [odb::dbNet_create $block ${prefix}_${level}_$index]
          if {$net eq "NULL"} {
            error "spares: cannot create net ${prefix}_${level}_$index"
          }
          dict lappend tie_nets $level $net
        }
      }

      # Cells, row by row from the south, each row centred on the tile centre
      set loads {hi 0 lo 0}
      set tie_index {hi 0 lo 0}
      set kind_count {}
      set row_y $first_row
      foreach cells $cluster_rows row_width $row_widths {
        set start [expr {$x - $row_width / 2}]
        set row [row_under $rows_at $row_y $start [expr {$start + $row_width}]]
        if {$row eq "NULL"} {
          error [format "spares: cannot place %s, no row spans %.2f to %.2f um at y %.2f um" $prefix \
            [expr {$start / double($dbu)}] [expr {($start + $row_width) / double($dbu)}] [expr {$row_y / double($dbu)}]]
        }
        set row_left [[$row getBBox] xMin]
        set cell_x [expr {$row_left + (($start - $row_left) / $site_width) * $site_width}]
        foreach cell $cells {
          lassign $cell kind master_name pins
          set master [$db findMaster $master_name]
          if {$master eq "NULL"} {
            error "spares: no master $master_name"
          }
          set number [expr {[dict exists $kind_count $kind] ? [dict get $kind_count $kind] : 0}]
          dict incr kind_count $kind
          set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
          if {$inst eq "NULL"} {
            error "spares: cannot create ${prefix}_${kind}_$number"
          }
          $inst setOrient [$row getOrient]
          $inst setLocation $cell_x $row_y
          $inst setPlacementStatus PLACED
          set cell_x [expr {$cell_x + [$master getWidth]}]
          set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]

          # A tie cell drives its own net, the next one of its level
          foreach level {hi lo} {
            if {$master_name eq [lindex [dict get $tie_cells $level] 1]} {
              set net [lindex [dict get $tie_nets $level] [dict get $tie_index $level]]
              [$inst findITerm [lindex [dict get $tie_cells $level] 2]] connect $net
              dict incr tie_index $level
            }
          }

          # Inputs go to the tie nets of their level in turn
          foreach {pin level} $pins {
            set nets [dict get $tie_nets $level]
            set net [lindex $nets [expr {[dict get $loads $level] % [llength $nets]}]]
            dict incr loads $level
            [$inst findITerm $pin] connect $net
          }
        }
        set row_y [expr {$row_y + $row_height}]
      }
      incr cluster
    }
  }
}
if {$cluster == 0} {
  error "spares: no free area large enough for a cluster"
}

# Supplies, then dont_touch
# global_connect leaves dont_touch cells alone, so the supply pins are joined first.
# The flops stay touchable: the clock tree builder stops (ODB-0370) on a dont_touch
# flop, and theirs are held by their tie cells instead.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_sdfrbp_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

set core_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match spare_* [$inst getName]]} {
    set core_cells [expr {$core_cells + [$master getWidth] * [$master getHeight]}]
  }
}
puts [format "spares: %d clusters of %d cells, %.0f um2, %.2f%% of the %.0f um2 of standard cells" \
  $cluster [llength [join $cluster_rows]] [expr {$spare_area / double($dbu * $dbu)}] \
  [expr {100.0 * $spare_area / $core_cells}] [expr {$core_cells / double($dbu * $dbu)}]]
