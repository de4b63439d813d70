# Worst setup and hold paths through release 2.1's new nets, at one corner (ROUTE_CORNER)

set stage_input final.odb
source flow/route_load.tcl
read_spef $build/final_$corner.spef

set report [open $reports/eco_paths_$corner.txt w]
foreach delay {max min} check {setup hold} {
  set paths [find_timing_paths -path_delay $delay -through [get_nets eco_*] -group_path_count 200 -endpoint_path_count 1]
  puts $report "# $check at the $corner corner, worst path through each endpoint reached from an eco_* net"
  foreach path [lrange [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0 7] {
    lassign $path slack path
    puts $report [format "%-6s %+.3f ns  %s -> %s" $check $slack \
      [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $report
