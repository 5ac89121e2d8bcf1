source $::env(FLOW_DIR)/lib.tcl
source [file join [file dirname [file normalize [info script]]] .. kit_libs.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(TOP_RESULTS)
set_thread_count $::env(NUM_CORES)

# slow corner, functional mode, with the ECO revision's port budgets
foreach vt {L R SL} {
  foreach group {AO OA SIMPLE INVBUF SEQ} {
    read_liberty [kit_nldm_lib $group $vt SS]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(SLICE_VIEWS)/eamt_slice_SS.lib
# the placed top with ideal clocks, or the routed top with its clock tree
set start $::env(RESULT_ROUTE_START)
read_db $results/$start.odb
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built [expr {$start ne "3_place"}]
read_sdc $::env(TOP_SDC)
if {$::clock_tree_built} {
  # the repeaters need the rows that fill cells hold
  remove_fillers
}
set outside [at_mean_arrival clk]
set keys [get_ports {key*_valid key*_addr* key*_family key*_role key*_tag*}]
set results_ports [get_ports res*]
set_input_delay {*}$outside -max 550 $keys
set_output_delay {*}$outside -max 500 $results_ports

set block [ord::get_db_block]
set instances_before [llength [$block getInsts]]
set masters {}
set locations {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
  }
}
set cells_before [dict size $masters]

# The M7 tracks kept free in the floorplan are given to the result buses.
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq [[ord::get_db_tech] findLayer M7]} {
    odb::dbObstruction_destroy $obstruction
  }
}

# Pin order on the north edge, west to east over its east half: the buses of
# u_slice3 to u_slice0, so that u_slice0's bus, the longest, ends at the east
# corner straight above its own pins. Within a bus: valid, code, hairpin, tag,
# address.
lassign [die_box] die_x1 die_y1 die_x2 die_y2
set order {}
foreach index {3 2 1 0} {
  lappend order {*}[ports_in_order res${index}_valid res${index}_code res${index}_hairpin \
    res${index}_tag res${index}_addr]
}
place_edge_pins $order north [expr {($die_x1 + $die_x2) / 2 + 1.0}] [expr {$die_x2 - 1.0}] M7
write_pin_placement $results/result_pins.tcl

# LVT repeaters, sized on the estimated wires of M7
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M7
estimate_parasitics -placement
set_dont_use [get_lib_cells {*_ASAP7_75t_R *_ASAP7_75t_SL}]

# only the result nets, from the slice pins through the port buffers to the pins, may change
set_dont_touch [get_nets *]
unset_dont_touch [get_nets -of_objects [get_pins u_slice*/res_*]]
foreach bterm [$block getBTerms] {
  if {[string match res* [$bterm getName]]} {
    unset_dont_touch [get_nets [[$bterm getNet] getName]]
  }
}
# M7 repeaters every 250 um at most, against the 311 um that the resizer finds
# best for delay, to keep the slew at the pins within the library limit
repair_design -max_wire_length 250
repair_timing -setup -skip_gate_cloning -skip_pin_swap

# Repeaters that landed over a slice go to the nearest channel rows.
detailed_placement
estimate_parasitics -placement

set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  if {![dict exists $masters [$inst getName]]} {
    incr added
  } elseif {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[dict get $locations [$inst getName]] ne [$inst getLocation]} {
    incr moved
  }
}

set report $results/reports/result_route_$start.txt
set channel [open $report w]
if {$::clock_tree_built} {
  puts $channel "result route of the ECO revision on $start at SS, func, propagated clocks, wires estimated on the placement (clock M5, signals M7)"
} else {
  puts $channel "result route of the ECO revision on $start at SS, func, ideal clocks, M7 wire estimates"
}
puts $channel "result buses moved to the north edge between x = [format %.2f [expr {($die_x1 + $die_x2) / 2 + 1.0}]] and [format %.2f [expr {$die_x2 - 1.0}]] um"
foreach index {0 1 2 3} {
  set paths [find_timing_paths -through [get_pins u_slice$index/res_*] -to [get_ports res${index}_*] -path_delay max]
  set slack [get_property [lindex $paths 0] slack]
  puts $channel "worst slack from u_slice$index result registers: [format %.1f $slack] ps"
}
set keys_slack [get_property [lindex [find_timing_paths -from $keys -path_delay max] 0] slack]
puts $channel "worst slack from the key ports at 550 ps: [format %.1f $keys_slack] ps"
puts $channel "repeaters added $added, cells resized $resized, moved $moved, together [expr {$added + $resized + $moved}] against [format %.0f [expr {0.1 * $cells_before}]] (10% of $cells_before standard cells; $instances_before instances with taps and endcaps)"
close $channel
report_checks -through [get_pins u_slice0/res_*] -to [get_ports res0_*] -path_delay max \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report

write_db $results/result_route_$start.odb
