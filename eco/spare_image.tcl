# Release 2.1's used spares and their new nets over the placed cells, other wires hidden
# Run with openroad -gui, since selections need the GUI.

read_db $::env(FLOW_BUILD)/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Used spares from the table
set used {}
set table [open $::env(SPARE_TABLE)]
while {[gets $table line] >= 0} {
  if {[string match "#*" $line] || [string match "function*" $line] || $line eq ""} {
    continue
  }
  lappend used [lindex [split $line "\t"] 1]
}
close $table

set xs {}
set ys {}
foreach name $used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare_image: $name is not in the database"
  }
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set margin [expr {60 * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]
puts "spare_image: [llength $used] used spares in [join $area { }] um"

# Used spares and their new nets in two highlight groups
foreach name $used {
  select -type Inst -name $name -highlight 1
}
select -type Net -name eco_* -highlight 0
set hidden {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -area $area -width 1400 {*}$hidden $::env(FLOW_BUILD)/spares_used.png
