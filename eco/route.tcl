source [file join [file dirname [info script]] common.tcl]
set results $::env(ECO_RESULTS)
set_thread_count $::env(NUM_CORES)
read_corner_libraries {SS FF} $::env(ECO_LIBRARIES)
read_db $results/eco_placed.odb
read_functional_sdc $::env(ECO_SDC)
set block [ord::get_db_block]

# routing layers and adjustments of the level's base revision
set top_layer $::env(ECO_TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
foreach {layer adjustment} $::env(ECO_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The base revision's strips beside the slices (flow/eamt_top/strips.tcl)
# are not applied here. With both strips, this whole-level global route of
# the top's ECO on the base rebuilt at 2f6aba6 overflowed by 4,987 (M3 2,530,
# M2 1,424) and stopped with GRT-0116, since the result buses rise in the
# east strip from the slices' east edges to their repeaters. With the west
# strip alone it routed globally without overflow, and the routed ECO of the
# top of 74a4a46's flow kept one short on M6 at u_slice1's west edge, as the
# run without strips does (runs/eco.rst). Without the strips the stage nets
# go round the slices, which sign-off reads as slew (107 pins on the 2f6aba6
# base).

# The global router gives the slices no capacity on any layer, M7 included,
# although their abstract blocks only M1 to M6, so it sent the result buses up
# the east channel and overflowed there. Nets that run straight across a
# slice, the planned M7 spans between result repeaters, are therefore taken
# off for the global route and get guides of their own: a column on the top
# layer and a box on every layer at each end.
proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set slice_boxes [lmap inst [macro_instances] {
  if {[[$inst getMaster] getName] ne "eamt_slice"} continue
  $inst getBBox
}]
# The kept M7 tracks reach over the east channel to the die's edge, where
# the east part of u_slice0's bus lies (x beyond the slices' east edge): on
# this session's base those spans were left to the global router, which
# took M3 in the east strip (259 um for one span, 548 ps at SS).
set die_east [[$block getDieArea] xMax]
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] + [$net getBTermCount] != 2} continue
  set driver ""
  set load ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [center [$iterm getBBox]]
    } else {
      set load [center [$iterm getBBox]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [center [$bterm getBBox]]
    } else {
      set load [center [$bterm getBBox]]
    }
  }
  if {$driver eq "" || $load eq ""} continue
  lassign $driver driver_x driver_y
  lassign $load load_x load_y
  foreach box $slice_boxes {
    if {min($driver_y, $load_y) < [$box yMin]
        && max($driver_y, $load_y) > [$box yMax] && $load_x > [$box xMin] && $load_x < $die_east} {
      lappend spans [list $net [$net getITerms] [$net getBTerms] $driver_x $driver_y $load_x $load_y]
      break
    }
  }
}
foreach span $spans {
  lassign $span net iterms bterms
  foreach term [concat $iterms $bterms] {
    $term disconnect
  }
}
utl::info FLW 987 "[llength $spans] nets across the slices routed on $top_layer by guides of their own"

global_route -congestion_iterations 30 -congestion_report_file $results/reports/eco_congestion.rpt -verbose

set tech [ord::get_db_tech]
set top [$tech findLayer $top_layer]
set half [dbu 0.6]
foreach span $spans {
  lassign $span net iterms bterms driver_x driver_y load_x load_y
  foreach term [concat $iterms $bterms] {
    $term connect $net
  }
  odb::dbGuide_create $net $top $top [odb::new_Rect [expr {$load_x - $half}] [expr {min($driver_y, $load_y) - $half}] \
    [expr {$load_x + $half}] [expr {max($driver_y, $load_y) + $half}]] 0
  foreach {x y} [list $driver_x $driver_y $load_x $load_y] {
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [$top getRoutingLevel]} continue
      odb::dbGuide_create $net $layer $layer [odb::new_Rect [expr {min($x, $load_x) - $half}] [expr {$y - $half}] \
        [expr {max($x, $load_x) + $half}] [expr {$y + $half}]] 0
    }
  }
}

if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "global_route"} {
  write_db $results/eco_global_route.odb
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  set_wire_rc -signal -layer M7
  estimate_parasitics -placement
  set channel [open $results/reports/eco_global_route.txt w]
  puts $channel [join [slack_lines $::env(ECO_LEVEL) "ECO at global route, wires estimated on the placement"] \n]
  close $channel
  exit
}

route_details [list -droute_end_iter 64 -output_drc $results/reports/eco_route_drc.rpt -verbose 1]
set channel [open $results/eco_fill.txt]
fill_and_connect [read $channel]
close $channel

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
extract_parasitics_to $results/6_final.spef
