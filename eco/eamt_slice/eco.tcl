source [file join [file dirname [info script]] .. common.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(ECO_RESULTS)
set corners {SS FF}
set_thread_count $::env(NUM_CORES)

# base revision's routed slice with its sign-off parasitics
read_corner_libraries $corners [list $platform/lib/NLDM/fakeram_256x64.lib \
  $platform/lib/NLDM/fakeram7_256x32.lib $platform/lib/NLDM/fakeram_256x128.lib]
read_db $::env(ECO_START)
read_functional_sdc $::env(ECO_SDC)
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_PARASITICS)/$corner.spef
}
set start [instance_state]
set marks [dont_touch_marks]
set fill [fill_masters]

# repair to the ECO budgets; changed nets are estimated, the clock wires as M5
remove_fillers
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_for_repair
freeze_clock_flops_macros
repair_timing -setup -skip_gate_cloning -max_buffer_percent 1
place_changes $start

restore_dont_touch $marks
set changes [changed_cells $start]
set changed [expr {[llength [dict get $changes added]] + [llength [dict get $changes resized]] \
  + [llength [dict get $changes moved]] + [llength [dict get $changes removed]]}]
if {$changed} {
  take_out_wires $changes {}
  write_db $results/eco_placed.odb
} else {
  # nothing changed, so the routing stays and only the fill goes back
  fill_and_connect $fill
  write_db $results/6_final.odb
  write_def $results/6_final.def
  write_verilog $results/6_final.v
  extract_parasitics_to $results/6_final.spef
}
set channel [open $results/eco_fill.txt w]
puts $channel $fill
close $channel

set channel [open $results/reports/eco_cells.txt w]
foreach kind {added resized moved removed} {
  puts $channel "cells $kind: [llength [dict get $changes $kind]]"
}
puts $channel "changed $changed of [dict get $changes total] standard cells"
close $channel
