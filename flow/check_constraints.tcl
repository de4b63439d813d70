# One SDC file on the placed database: every name found, every port delayed, every endpoint constrained

set sdc $::env(SDC_FILE)
set stage_input [expr {[info exists ::env(CONSTRAINTS_STAGE)] ? $::env(CONSTRAINTS_STAGE) : "place.odb"}]
source flow/load.tcl

set ::grade_role slow
utl::redirectStringBegin
read_sdc $sdc
set sdc_messages [utl::redirectStringEnd]
puts $sdc_messages
set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $sdc_messages]

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
set setup_messages [utl::redirectStringEnd]
puts $setup_messages

# Spare flops have their clock pins tied low in their own cluster, so check_setup lists
# them as unclocked registers. That warning is accepted when it names nothing else.
set pin_list {Warning: There (?:are|is) \d+ unclocked register/latch pins?\.\n((?:  \S+\n?)*)}
if {[regexp $pin_list $setup_messages warning pins]
    && ![llength [lsearch -all -inline -not -regexp $pins {^spare_c\d+_sdfrbp_\d+/CLK$}]]} {
  set setup_messages [string map [list $warning ""] $setup_messages]
  puts "$sdc: [llength $pins] spare flop clock pins tied low, accepted"
}

# Every port other than a clock has a delay, read back from the SDC as the timer holds it
set written $build/reports/check_constraints_[file rootname [file tail $sdc]].sdc
write_sdc $written
set file [open $written]
set held [read $file]
close $file
set delayed {}
foreach {line direction ports} [regexp -all -inline -line {^set_(input|output)_delay .*\[get_ports \{([^\}]*)\}\]$} $held] {
  foreach port $ports {
    dict set delayed $direction $port 1
  }
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set undelayed {}
foreach {direction ports} [list input [all_inputs] output [all_outputs]] {
  foreach port $ports {
    set name [get_full_name $port]
    if {$name ni $clock_ports && ![dict exists $delayed $direction $name]} {
      lappend undelayed $name
    }
  }
}

if {[llength $unmatched]} {
  error "$sdc: [llength $unmatched] names match nothing, first: [lindex $unmatched 0]"
}
if {[llength $undelayed]} {
  error "$sdc: [llength $undelayed] ports have no delay: [lrange $undelayed 0 4]"
}
if {[string trim $setup_messages] ne ""} {
  error "$sdc: check_setup is not clean"
}
puts "$sdc: every name found, every port with a delay, every endpoint constrained"
