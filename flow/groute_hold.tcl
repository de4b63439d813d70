# Slew and hold repair on the global routes, one corner a session (ROUTE_CORNER)
#
# Repaired here, ahead of detailed routing, the new cells need no ECO route. On run 6
# the detailed routes read the SRAM inputs' hold up to 0.2 ns worse than the global
# routes did (SB2 B_REN, SB3 A_DIN), at both corners. Every SRAM clock pin therefore
# gets 0.25 ns more hold uncertainty for this repair, and other paths keep a 0.05 ns
# margin. A margin of 0.15 ns on every path put 1,998 delay cells on scan shift paths at
# the fast corner, which met with 0.05 ns.

set stage_input $::env(HOLD_INPUT)
source flow/route_load.tcl

set block [ord::get_db_block]

set masters {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters $inst [[$inst getMaster] getName]
  }
}
estimate_parasitics -global_routing
global_route -start_incremental

# repair_design leaves a net under case analysis alone, and sign-off checks slew on the
# scan enable nets in both modes. On run 7 a scan enable buffer driving 506 um of Metal3
# to eight loads reached 1.011 ns against 1.0 ns, never seen by this repair. scan_en is
# released for design repair and held low again for hold repair. Design repair keeps a
# 30% slew margin: on the first start of run 8 a nand4_1 driving 200 um of Metal5 met its
# slew here with 20%, and extraction read the net at 1.4 times the estimate (coupling to
# the bus wires beside it, 0.039 of its 0.050 pF nominal), so its falling slew came out at
# 1.08 ns against 1.0 ns.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# The first flop of each scan chain, reached from its scan_in port through buffers
proc scan_heads {} {
  set heads {}
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_in\[*} [$bterm getName]]} {
      lappend nets [get_nets [[$bterm getNet] getName]]
    }
  }
  while {[llength $nets]} {
    set next {}
    foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin lib_pin_name] eq "SCD"} {
        lappend heads $cell
      } else {
        lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
    set nets $next
  }
  if {[llength $heads] != 10} {
    error "groute_hold: [llength $heads] scan chain heads found, ten expected"
  }
  return $heads
}

# clk_sample's register clock pins get 0.10 ns more hold uncertainty. On run 7 its scan
# links between the ungated branch and the front end's gated branch met hold here with
# 0.05 ns to spare and missed it by 0.030 ns at sign-off's fast corner. The SRAM clock
# pins get theirs last, so they keep 0.30 ns.
# The scan chain heads get as much: on the first start of run 8 the paths from the
# scan_in ports met hold here with 0.05 ns and missed it by up to 0.025 ns after routing
# at the fast corner.
set sample_clock_pins [concat [all_registers -clock clk_sample -clock_pins] \
  [get_pins -of_objects [scan_heads] -filter "name == CLK"]]
set_clock_uncertainty -hold 0.15 $sample_clock_pins
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13*" *] -filter "name =~ *_CLK"]
set_clock_uncertainty -hold 0.30 $sram_clock_pins
repair_timing -hold -hold_margin 0.05
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# Only new and resized cells move, so the trees and their guides stay
set before {}
dict for {inst master} $masters {
  if {[[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend before $inst
  }
}
detailed_placement
foreach inst $before {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental
global_connect

# Trunks that the incremental route moved go back to Metal4 and Metal5
set moved [trunks_off_layers]
puts "groute_hold: [llength $moved] trunk nets routed again"
route_trunks $moved
if {[llength [trunks_off_layers]]} {
  error "groute_hold: trunk nets still have guides off Metal4 and Metal5"
}

unset_clock_uncertainty -hold $sample_clock_pins
unset_clock_uncertainty -hold $sram_clock_pins
estimate_parasitics -global_routing
report_worst_slack -min
report_worst_slack -max
report_check_types -max_slew -max_capacitance -violators

write_db $build/$::env(HOLD_OUTPUT)
