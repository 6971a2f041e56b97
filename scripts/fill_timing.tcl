source [file dirname [info script]]/timed_layout.tcl

# the worst setup paths at the slow corner, the worst hold paths at the fast
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set paths [find_timing_paths -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  error "fill_timing: no $delay paths in $mode at $corner"
}
foreach path [lrange $paths 0 2] {
  puts [format "fill_timing %s %s %s %.4f %s" $mode $corner $delay [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
