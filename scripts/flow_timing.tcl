# The flow's own reading of a routed layout, for comparison with sign-off:
# SS and FF in one session, one SPEF read for each corner, then the mode's
# SDC. SDC_ORDER=first reads the SDC ahead of the SPEF, as the flow did up
# to run S2.
source flow/common.tcl

set mode $::env(TIMING_MODE)
set out $::env(TIMING_OUT)
set order [expr {[info exists ::env(SDC_ORDER)] ? $::env(SDC_ORDER) : "last"}]
set_thread_count $thread_count
source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [liberty_files $corner] { read_liberty -corner $corner $lib }
}
read_db $::env(TIMING_ODB)
set_parasitics
set ::clock_tree_built 1

if {$order eq "first"} { read_sdc constraints/$mode.sdc }
foreach corner {SS FF} { read_spef -corner $corner $::env(TIMING_SPEF) }
if {$order ne "first"} { read_sdc constraints/$mode.sdc }

# Ten worst endpoints of each check at each corner
set file [open $out w]
foreach corner {SS FF} {
  foreach {kind check} {max setup min hold} {
    set paths [find_timing_paths -path_delay $kind -scenes $corner -sort_by_slack \
      -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set rows {}
    foreach path $paths {
      lappend rows [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    foreach row [lrange [lsort -real -index 0 $rows] 0 9] {
      puts $file [join [list $mode $corner $check [format %.1f [lindex $row 0]] [lindex $row 1]] \t]
    }
  }
  tee -variable slews [list report_check_types -max_slew -scenes $corner -violators]
  set count 0
  foreach line [split $slews \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      incr count
      if {$count <= 10} { puts $file [join [list $mode $corner slew [format %.1f $slew] $pin] \t] }
    }
  }
  puts $file [join [list $mode $corner slew_count $count -] \t]
}
close $file
