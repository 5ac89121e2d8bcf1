# The global router sent 231 of the 260 nets that span a slice (the
# table-write stages and the reset) round the slices, up the 10.8 um strips
# beside them on M3 and M5, and only 29 straight over them on M7, which the
# slices leave free. The detours were the long M3 and M5 wires that broke the
# slew limit (117 pins, worst 602 ps at SS) and the reset's setup (-52.0 ps)
# after routing. With the vertical layers below M7 in the strips kept mostly
# for the nets that start or end there, 238 of the 260 take M7, with no
# overflow (global route alone on the same tree database).
set slice_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "eamt_slice"} {
    lappend slice_boxes [$inst getBBox]
  }
}
if {[llength $slice_boxes] != 4} {
  error "route.tcl: expected four slices, found [llength $slice_boxes]"
}
set strip_south [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box yMin}]]
set strip_north [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box yMax}]]
set slices_west [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box xMin}]]
set slices_east [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box xMax}]]
set die [[ord::get_db_block] getDieArea]
proc route_um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}
foreach layer {M3 M5} {
  set_global_routing_region_adjustment [list 0 [route_um $strip_south] [route_um $slices_west] [route_um $strip_north]] \
    -layer $layer -adjustment 0.9
  set_global_routing_region_adjustment [list [route_um $slices_east] [route_um $strip_south] [route_um [$die xMax]] [route_um $strip_north]] \
    -layer $layer -adjustment 0.9
}
