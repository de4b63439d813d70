# One corner's libraries, a routing stage's database and the constraints with built trees

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set build $::env(FLOW_BUILD)
set reports $build/reports
set corner [expr {[info exists ::env(ROUTE_CORNER)] ? $::env(ROUTE_CORNER) : "slow"}]

define_corners $corner
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $build/$stage_input
source $::env(RC_SETTINGS)

# Corner parasitics as the sign-off timing reads them
# Sign-off reads the slow corner with maximum RC and the fast corner with minimum RC, each
# about 11% from nominal (signoff help timing, "corners, parasitics"). Its SPEFs carry the
# extracted capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, and it
# extracts with the kit's cut resistances. The flow read nominal capacitance at both
# corners, and on run 7 it found one slew miss where sign-off found twelve. Estimates and
# extractions here take the same corner scale.
set ::corner_cap_scale [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]

# Layer capacitance for the global-route estimate, in pF/um, before the corner scale
# The platform's figures come from designs with little Metal5. On run 7 the extracted
# SPEF read long Metal5 runs at about 0.138 fF/um against the platform's 0.086, and the
# global routes had left SRAM inputs and a gate driving 192 um of Metal5 over their slew
# limits. Metal5 takes the extracted figure.
foreach {layer resistance capacitance} {
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 1.38E-04
} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $::corner_cap_scale}]
}
set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $::corner_cap_scale}]
set_wire_rc -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $::corner_cap_scale}]

# Cut resistances as the technology LEF gives them
# The platform's RC settings set every cut layer a tenth of the LEF's resistance (Via1
# 2 ohm against 20) and write it into the database, which the extraction then reads.
# Sign-off extracts with the LEF's figures, so the estimates and extractions here do too.
foreach {name ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  set_layer_rc -via $name -resistance [expr {$ohms * 1e-3}]
}

# Extraction with the OpenRCX rules, the SPEF's capacitance unit scaled for the corner and
# the SPEF read back as written
proc extract_corner_spef {spef} {
  set tech [ord::get_db_tech]
  foreach {name ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set found [[$tech findLayer $name] getResistance]
    if {abs($found - $ohms) > 1e-6} {
      error "extract_corner_spef: $name holds $found ohm, $ohms expected"
    }
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef.nominal
  set in [open $spef.nominal]
  set out [open $spef w]
  set scaled 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
      set line "*C_UNIT $::corner_cap_scale PF"
      incr scaled
    }
    puts $out $line
  }
  close $in
  close $out
  file delete $spef.nominal
  if {$scaled != 1} {
    error "extract_corner_spef: $scaled lines *C_UNIT 1 PF in $spef.nominal, one expected"
  }
  read_spef $spef
}

# The grade takes its derates from grade_role, and the port budgets follow the trees
set ::grade_role $corner
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Routing layers and capacity
# Signals route on Metal2 to Metal5 and reach Metal1 pins through vias. Crowding on Metal2
# slows detailed routing most, so it gives up the most capacity.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Trunks held to Metal4 and Metal5
# The global router applies the clock layers only to clock nets without register sinks,
# so a trunk that also clocks registers or an SRAM would take any layer. Trunks are routed
# again on their own with the signal layers narrowed, which rewrites only their guides.
proc route_trunks {nets} {
  if {![llength $nets]} {
    return
  }
  set_routing_layers -signal Metal4-Metal5
  foreach net $nets {
    grt::add_net_to_route $net
  }
  global_route -verbose
  set_routing_layers -signal Metal2-Metal5
}

# Trunk nets whose guides run along Metal1 to Metal3. A guide of a single gcell on those
# layers only carries the via stack down to a pin. The gcells on the die's north and east
# edges are up to twice as long, so a guide counts as a run from two gcell lengths on.
proc trunks_off_layers {} {
  set block [ord::get_db_block]
  set lines [[$block getGCellGrid] getGridX]
  set tile [expr {[lindex $lines 1] - [lindex $lines 0]}]
  set found {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne $::grade_trunk_rule} {
      continue
    }
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] >= 4} {
        continue
      }
      set box [$guide getBox]
      if {[$box dx] >= 2 * $tile || [$box dy] >= 2 * $tile} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

# Trunk guides below Metal4 cut down to the pins they serve
# The router otherwise runs trunk wires along Metal2 and Metal3 across a whole gcell on its
# way to a pin. The guides are cut only here, because the global router's parasitics at
# the global stage need them whole. A guide that reaches no pin of the net stays.
proc cut_trunk_guides {} {
  set block [ord::get_db_block]
  set margin [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
  set held 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne $::grade_trunk_rule} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] >= 4} {
        continue
      }
      set box [$guide getBox]
      set served {}
      foreach pin $pins {
        lassign $pin x1 y1 x2 y2
        if {$x1 <= [$box xMax] && $x2 >= [$box xMin] && $y1 <= [$box yMax] && $y2 >= [$box yMin]} {
          lappend served $pin
        }
      }
      if {![llength $served]} {
        continue
      }
      set layer [$guide getLayer]
      set via_layer [$guide getViaLayer]
      set congested [$guide isCongested]
      set to_term [$guide isConnectedToTerm]
      odb::dbGuide_destroy $guide
      set held_box [odb::Rect]
      $held_box init [expr {[tcl::mathfunc::min {*}[lmap pin $served {lindex $pin 0}]] - $margin}] \
        [expr {[tcl::mathfunc::min {*}[lmap pin $served {lindex $pin 1}]] - $margin}] \
        [expr {[tcl::mathfunc::max {*}[lmap pin $served {lindex $pin 2}]] + $margin}] \
        [expr {[tcl::mathfunc::max {*}[lmap pin $served {lindex $pin 3}]] + $margin}]
      [odb::dbGuide_create $net $layer $via_layer $held_box $congested] setIsConnectedToTerm $to_term
      incr held
    }
  }
  puts "cut_trunk_guides: $held trunk guides below Metal4 cut down to their pins"
}
