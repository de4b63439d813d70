# Hand-off views of acq_engine at one corner (ROUTE_CORNER): extracted SPEF and Liberty

set stage_input final.odb
set views $::env(FLOW_BUILD)/views

# The timing model counts an input's driving cell into every arc, which the chip's own
# drivers then count again, so the views are written from the SDC without it.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
source flow/route_load.tcl
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell

extract_corner_spef $views/$::env(DESIGN_TOP)_$corner.spef
write_timing_model -library_name $::env(DESIGN_TOP)_$corner -cell_name $::env(DESIGN_TOP) \
  $views/$::env(DESIGN_TOP)_$corner.lib
