source [file join [file dirname [info script]] common.tcl]
# the routed ECO database of eco/route.tcl: its held nets get their own wires
# back as ordinary nets, then fill, database, netlist and parasitics
set results $::env(ECO_RESULTS)
set_thread_count $::env(NUM_CORES)
read_corner_libraries {SS FF} $::env(ECO_LIBRARIES)
read_db $results/eco_routed.odb
set block [ord::get_db_block]

set channel [open $results/eco_held_nets.txt]
set held {}
foreach name [split [string trim [read $channel]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "held net $name is not in the routed database"
  }
  lappend held $net
}
close $channel
release_held_nets $held
set special [lmap net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  $net getName
}]
if {[llength $special]} {
  error "[llength $special] signal nets are still special: [lrange $special 0 9]"
}

# the blockages that kept a free track between the result spans
set boxes {}
set channel [open $results/eco_gap_blockages.txt]
foreach line [split [string trim [read $channel]] \n] {
  if {$line ne ""} {
    dict set boxes $line 1
  }
}
close $channel
set removed 0
foreach blockage [$block getObstructions] {
  set box [$blockage getBBox]
  if {[dict exists $boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
    odb::dbObstruction_destroy $blockage
    incr removed
  }
}
if {$removed != [dict size $boxes]} {
  error "$removed of [dict size $boxes] track blockages found in the routed database"
}
utl::info FLW 992 "$removed track blockages taken out"

set channel [open $results/eco_fill.txt]
fill_and_connect [read $channel]
close $channel

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
extract_parasitics_to $results/6_final.spef
