# Shared tie cells and spare cells among the globally placed cells
# Both edit the netlist through odb alone, in a session of their own. In the placement
# session the timer lost track of the edited tie nets and stopped with ORD-2008.

set stage_input global_place.odb
source flow/load.tcl

source flow/share_ties.tcl
source flow/spares.tcl

write_db $build/spares.odb
