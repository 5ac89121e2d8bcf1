source [file join [file dirname [info script]] common.tcl]
# The held mode of eco/route.tcl routes the changed nets in a scratch block
# read from DEF and writes their wires; they go here into the ECO database,
# whose other nets keep the base revision's wires. A signal net that is left
# without a wire stops the script.
set results $::env(ECO_RESULTS)
# the first round splices into the placed database, later ones into the
# spliced one
set base [expr {[info exists ::env(ECO_SPLICE_BASE)] ? $::env(ECO_SPLICE_BASE) : "$results/eco_placed.odb"}]
read_db $base
set block [ord::get_db_block]
splice_wires [expr {[info exists ::env(ECO_WIRES)] ? $::env(ECO_WIRES) : "$results/eco_wires.txt"}]
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
if {[llength $open]} {
  error "[llength $open] signal nets have no wire after the splice: [lrange $open 0 9]"
}
write_db $results/eco_routed.odb
