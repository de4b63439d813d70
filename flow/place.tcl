# Placement of acq_engine: repair and legalisation after global placement

set stage_input spares.odb
source flow/load.tcl
set reports $build/reports

set ::grade_role slow
read_sdc constraints/func.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Design repair and legalisation
# repair_design leaves a net under case analysis alone, so scan_en is released while
# the net to every scan flop is buffered, and held low again for timing.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies of the cells that repair added
global_connect

# Timing at the slow corner, clocks ideal
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/place_setup.rpt
report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt

proc worst_slack {delay scene args} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 {*}$args] {
    lappend slacks [get_property $path slack]
  }
  if {![llength $slacks]} {
    return none
  }
  return [format %.3f [tcl::mathfunc::min {*}$slacks]]
}
set summary [open $reports/place_summary.txt w]
foreach clock {clk_core clk_sample clk_ahb} {
  puts $summary "setup slack $clock slow [worst_slack max slow -path_group $clock] ns"
}
puts $summary "setup slack all slow [worst_slack max slow] ns"
puts $summary "setup tns slow [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns"
puts $summary "hold slack all slow [worst_slack min slow] ns"
puts $summary "slew, capacitance and fanout violations [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]"
puts $summary "instances [llength [get_cells *]]"

# Hold at the fast corner, with its own derates
set ::grade_role fast
source constraints/grade.tcl
report_checks -path_delay min -scenes fast -group_path_count 5 > $reports/place_hold.rpt
puts $summary "hold slack all fast [worst_slack min fast] ns"
close $summary

write_db $build/place.odb
