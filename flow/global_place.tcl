# Global placement of acq_engine, timed at the slow corner with the grade and ideal clocks

set stage_input pdn.odb
source flow/load.tcl
set reports $build/reports

# Constraints
# The SDC sources the grade, whose derates follow grade_role. A name that matches
# nothing is an error here, not a warning.
set ::grade_role slow
utl::redirectStringBegin
read_sdc constraints/func.sdc
set sdc_messages [utl::redirectStringEnd]
puts $sdc_messages
if {[regexp -line {^.*(not found|no valid objects).*$} $sdc_messages unmatched]} {
  error "place: constraints/func.sdc names something that does not exist: $unmatched"
}
grade_create_trunk_rule

# Every endpoint constrained, before any placement effort is spent
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_messages [utl::redirectStringEnd]
puts $setup_messages
if {[string trim $setup_messages] ne ""} {
  error "place: check_setup found unconstrained endpoints or unclocked registers"
}

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Port buffers
# Every switching port gets its own buffer, which also keeps the 20 fF load off the
# registers. buffer_ports skips the clocks and the test pins under case analysis.
buffer_ports

# Global placement
global_placement -timing_driven -density 0.55

write_db $build/global_place.odb
