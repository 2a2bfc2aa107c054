# Worst placed paths by class
# Reads a partition's placed database as the placement stage timed it (ideal
# clocks, estimated wires, slow corner) and writes the worst PATH_COUNT
# setup paths, one an endpoint, by class to reports/place_classes_N.rpt, with
# the range of their slack.

source [file dirname [info script]]/common.tcl

set count $::env(PATH_COUNT)
load_stage place
estimate_parasitics -placement
set file $stage_dir/reports/place_classes_$count.rpt
report_path_classes $file $count
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set report [open $file a]
puts $report [format "slack of the %d paths from %.1f to %.1f ps" [llength $paths] \
  [get_property [lindex $paths 0] slack] [get_property [lindex $paths end] slack]]
close $report

# The worst path between two groups of registers, where PATH_FROM and
# PATH_TO name them by patterns of instance names
if {[info exists ::env(PATH_FROM)] && $::env(PATH_FROM) ne ""} {
  set from [get_cells $::env(PATH_FROM)]
  set to [get_cells $::env(PATH_TO)]
  if {[llength $from] == 0 || [llength $to] == 0} {
    error "place_classes: PATH_FROM or PATH_TO matches no cell"
  }
  set path [find_timing_paths -path_delay max -from $from -to $to -sort_by_slack]
  set report [open $file a]
  puts $report [format "worst path from %s to %s: %.1f ps, %s to %s" $::env(PATH_FROM) $::env(PATH_TO) \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  close $report
}
puts "wrote $file"

