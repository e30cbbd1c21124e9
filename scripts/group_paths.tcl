# Worst setup path into each path group of a layout at SS, for the run
# records: each bank's address, each lane's accumulate and running sum, and
# the stream and control registers that miss. Reads the layout
# (PATHS_ODB), its SS parasitics (PATHS_SPEF, or placement estimates when
# empty, with PATHS_TREE=1 once the tree is built) and the functional SDC,
# and writes the paths to PATHS_OUT.
source flow/common.tcl

set_thread_count $thread_count
read_libraries SS
read_db $::env(PATHS_ODB)
set_parasitics
if {$::env(PATHS_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  read_spef $::env(PATHS_SPEF)
} else {
  # After the tree the SDC sets propagated clocks
  if {[info exists ::env(PATHS_TREE)] && $::env(PATHS_TREE)} { set ::clock_tree_built 1 }
  read_sdc constraints/func.sdc
  estimate_parasitics -placement
}

set groups {}
for {set bank 0} {$bank < 8} {incr bank} {
  lappend groups "bank $bank address" [get_pins -quiet u_bank_$bank.u_ram/addr_in*]
}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend groups "lane $lane accumulate" [get_pins -quiet lanes\[$lane\].u_lane.u_accumulator.accumulator*/D]
  lappend groups "lane $lane running sum" [get_pins -quiet lanes\[$lane\].u_lane.u_accumulator.running_sum*/D]
}
set file [open $::env(PATHS_OUT) w]
foreach {name pins} $groups {
  if {[llength $pins] == 0} { error "group_paths: no pins for $name" }
  puts $file "==== $name"
  tee -variable text [list report_checks -path_delay max -to $pins -fields {fanout cap slew} -digits 1]
  puts $file $text
}
close $file
