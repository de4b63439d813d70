# Synthesis of acq_engine: flat, mapped for delay at the slow corner

yosys -import

set build $::env(FLOW_BUILD)
set top $::env(DESIGN_TOP)
set cell_lib [lindex $::env(SLOW_LIBS) 0]

# Cells and SRAMs as black boxes
foreach lib $::env(SLOW_LIBS) {
  read_liberty -lib $lib
}

# RTL
read_slang --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Generic synthesis, flat
synth -top $top -flatten -run :fine
synth -top $top -noabc -run fine:check
opt_clean -purge

# Registers keep the names of their outputs, which helps equivalence
splitnets
yosys rename -wire t:*DFF*

# Flops and logic
# The platform keeps these cells out of mapping, and the clock gates are instantiated by hand.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# ABC maps for delay with a 10 ns target, with the classic mapper (map) in place of the
# default script's area-oriented &nf. Its buffer pass is left out: it added about 9,000
# buffers for a load model that knows no placement, and repair_design buffers the nets
# that need it once the cells are placed.
set abc_constraints $build/abc.constr
set file [open $abc_constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file
set abc_script "+strash;dch,-f;map,{D};topo;stime,-c;upsize,{D};dnsize,{D};stime,-p"
abc -D 10000 -liberty $cell_lib -constr $abc_constraints -script $abc_script {*}$dont_use_args
opt_clean -purge

# Constants and port feedthroughs
setundef -zero
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge
check -assert

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v

# Cell count, with ABC's buffers aside
proc count_cells {selection} {
  regexp {(\d+)} [tee -q -s result.string select -count $selection] -> count
  return $count
}
set total [count_cells t:sg13g2_*]
set buffers [count_cells t:sg13g2_buf_*]
set flops [count_cells t:sg13g2_*df*]
set gates [count_cells t:sg13g2_*lgcp*]
set macros [count_cells t:RM_IHPSG13_*]
set report [open $build/reports/synth_cells.txt w]
puts $report "standard cells       $total"
puts $report "buffers              $buffers"
puts $report "logic cells          [expr {$total - $buffers}]"
puts $report "flops                $flops"
puts $report "clock gates          $gates"
puts $report "SRAM macros          $macros"
close $report
tee -q -o $build/reports/synth_stat.txt stat -liberty $cell_lib
