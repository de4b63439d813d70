# Picture of the ECO's new cells, highlighted among the placed cells, wires hidden
# Run with openroad -gui, since selections need the GUI.

read_db $::env(FLOW_BUILD)/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Box around the new cells
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]] || [string match u_regs.captured_flag* [$inst getName]] \
      || [string match {u_regs.irq_enable\\\[2\\\]*} [$inst getName]]} {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set margin [expr {20 * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]
puts "eco_image: [expr {[llength $xs] / 2}] cells in [join $area { }] um"

select -type Inst -name eco_* -highlight 0
select -type Inst -name u_regs.captured_flag* -highlight 1
select -type Inst -name {u_regs.irq_enable\[2\]*} -highlight 1
set hidden {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -area $area -width 1200 {*}$hidden $::env(FLOW_BUILD)/eco_cells.png
