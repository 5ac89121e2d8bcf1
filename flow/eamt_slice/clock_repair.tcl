source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/backend.tcl

attach_macro_clocks
buffer_clock_port clk BUFx24_ASAP7_75t_SL

# The tree's root buffer sits beside the first level's and drives only that
# one. Behind the port buffer, whose wire already reaches it, it is a stage
# of about 45 ps that every register pays, so the first level takes the
# port buffer's net directly.
set block [ord::get_db_block]
set port_net [$block findNet clknet_port_clk]
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set root [$iterm getInst]
  set root_net [[$root findITerm Y] getNet]
  set loads {}
  foreach load [$root_net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads $load
    }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set load [lindex $loads 0]
  puts "bypassing [$root getName] to [[$load getInst] getName]"
  $load disconnect
  $load connect $port_net
  $iterm disconnect
  odb::dbInst_destroy $root
  odb::dbNet_destroy $root_net
}

# The wire from the port buffer at the southwest corner to the roots of the
# tree is about 150 um long. It is routed 0.12 um wide on M4 and M5 and
# 0.16 um on M6, the next widths that these layers allow, to take most of its
# resistance out of the insertion.
create_ndr -name clock_root -width {M4 0.12 M5 0.12 M6 0.16} -spacing {M4 0.048 M5 0.048 M6 0.064}
assign_ndr -ndr clock_root -net clknet_port_clk

detailed_placement

# port budgets count from the registers' mean arrival once the tree is built
set ::clock_tree_built 1
source $::env(SLICE_SDC)

# Both sign-off modes hold scan_en constant, so no path from it is timed
# there. Left in, its hold checks at every scan flop's SE pin took over
# 6,000 buffers at a 20 ps margin without converging (RSZ-0060).
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement

foreach scene {SS FF} {
  report_clock_latency -scenes $scene -digits 1
  report_clock_skew -setup -scenes $scene -digits 1
  report_clock_skew -hold -scenes $scene -digits 1
}

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_vt_share
