# Tie cells shared by neighbouring loads
# The floorplan gives every constant input a tie cell of its own, over 7,000 in release 1.2,
# most of them on the RESET_B pins of flops without reset. Once the cells are placed, the
# loads of each constant are walked along 40 um strips, and up to eight neighbours within
# 40 um share one tie cell at their centre. Eight is the kit's fanout limit. The core's
# reset synchroniser keeps a tie of its own, because the clock tree stage moves it to the
# tap and takes its tie along. So does every SRAM pin: the kit's strict antenna deck counts
# no tie cell as a diode, and on run 15 two shared ties of eight SRAM BIST address pins read
# a ratio of 240 against 200, where one tie a pin had passed in every earlier release.

set tie_block [ord::get_db_block]
set tie_dbu [$tie_block getDbUnitsPerMicron]
set tie_span [expr {40 * $tie_dbu}]
set tie_fanout 8

foreach {tie_master_name tie_pin} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set tie_master [[ord::get_db] findMaster $tie_master_name]

  # Loads of every tie cell, which then go
  set loads {}
  set old_count 0
  foreach inst [$tie_block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master_name || [string match spare_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm $tie_pin]
    set net [$output getNet]

    # A tie cell on an output port stays, with its net and port
    if {$net ne "NULL" && [llength [$net getBTerms]]} {
      continue
    }
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set box [$iterm getBBox]
          lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
          $iterm disconnect
        }
      }
      $output disconnect
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr old_count
  }

  # Strips of 40 um, walked east and west in turn
  set strips [dict create]
  set groups {}
  foreach load $loads {
    set load_inst [[lindex $load 0] getInst]
    if {[string match u_core_reset_sync.* [$load_inst getName]] || [[$load_inst getMaster] isBlock]} {
      lappend groups [list $load]
      continue
    }
    dict lappend strips [expr {[lindex $load 2] / $tie_span}] $load
  }
  foreach strip [lsort -integer [dict keys $strips]] {
    set order [lsort -integer -index 1 [dict get $strips $strip]]
    if {$strip % 2} {
      set order [lreverse $order]
    }
    set group {}
    foreach load $order {
      if {[llength $group] == $tie_fanout
          || ([llength $group] && abs([lindex $load 1] - [lindex $group 0 1]) > $tie_span)} {
        lappend groups $group
        set group {}
      }
      lappend group $load
    }
    if {[llength $group]} {
      lappend groups $group
    }
  }

  # One tie cell at the centre of each group
  set index 0
  foreach group $groups {
    set name "tie_${tie_pin}_$index"
    set inst [odb::dbInst_create $tie_block $tie_master $name]
    set net [odb::dbNet_create $tie_block "${name}_net"]
    [$inst findITerm $tie_pin] connect $net
    set x 0
    set y 0
    foreach load $group {
      [lindex $load 0] connect $net
      incr x [lindex $load 1]
      incr y [lindex $load 2]
    }
    $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $inst setPlacementStatus PLACED
    incr index
  }
  puts "share_ties: $tie_master_name $old_count cells for [llength $loads] loads, now $index"
}
