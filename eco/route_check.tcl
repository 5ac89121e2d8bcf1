source [file join [file dirname [info script]] common.tcl]
# The held route's spliced database gets the detailed router's own rule
# check, with the held nets' wires as ordinary wires again. A marker between
# a net of the last round and a net that the round held is one the router
# could not see, since it checks no corner or end-of-line rule of a new wire
# against held shapes. The new net loses its wire for another scratch round,
# and the held one gets a box of its own over the marker there, twice the
# layer's spacing wider on every side, from which the router keeps its
# ordinary spacing. Letting both nets go instead moved the conflict: on the
# ECO of the top rebuilt at cffa2a5 the 6 nets of 3 markers routed again
# met 3 other held nets.
set results $::env(ECO_RESULTS)
set round $::env(ECO_CHECK_ROUND)
set_thread_count $::env(NUM_CORES)
file delete -force $results/eco_reroute.odb $results/eco_reroute_boxes.txt
read_db $results/eco_routed.odb
set block [ord::get_db_block]

# nets of the last round
set routed [dict create]
set channel [open $::env(ECO_WIRES)]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq "net"} {
    dict set routed [lindex $line 1] 1
  }
}
close $channel
if {![dict size $routed]} {
  error "no routed net in $::env(ECO_WIRES)"
}

set report $results/reports/eco_check_$round.rpt
file delete -force $report
drt::check_drc -output_file $report -marker_name eco_check
if {![file exists $report]} {
  error "the rule check wrote no report $report"
}
set channel [open $report]
set text [read $channel]
close $channel
set total [regexp -all {violation type:} $text]
set markers [[$block findMarkerCategory eco_check] getMarkerCount]
if {$total != $markers} {
  error "$report lists $total violations, the database holds $markers markers"
}

# markers between a net of the round and a held one
set released [dict create]
set boxes {}
set paired 0
set lines {}
foreach {- kind sources box} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
  set new {}
  set held {}
  foreach word [regexp -all -inline {\S+} $sources] {
    if {![string match net:* $word]} continue
    set name [string range $word 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set name [regsub -all {\\} $name {}]
      set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
      error "$report names net $name, which the block does not hold"
    }
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $routed $name]} {
      lappend new $net
    } else {
      lappend held $net
    }
  }
  if {![llength $new] || ![llength $held]} continue
  if {![regexp {\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*on Layer (\S+)} $box -> x1 y1 x2 y2 layer]} {
    error "cannot read the box '$box' in $report"
  }
  incr paired
  lappend lines "$kind on $layer at [format {%.3f %.3f} $x1 $y1] um: [lmap net [concat $new $held] {$net getName}]"
  foreach net $new {
    dict set released [$net getName] 1
  }
  set reach [expr {2 * [[[ord::get_db_tech] findLayer $layer] getSpacing]}]
  foreach net $held {
    lappend boxes [list [$net getName] $layer [expr {[dbu $x1] - $reach}] [expr {[dbu $y1] - $reach}] \
      [expr {[dbu $x2] + $reach}] [expr {[dbu $y2] + $reach}]]
  }
}

set channel [open $results/reports/eco_check_$round.txt w]
puts $channel "round $round: $markers markers of the rule check, $paired between a net of the round and a held net"
puts $channel [join $lines \n]
close $channel
utl::info FLW 973 "rule check after round $round: $markers markers, $paired between a net of the round and a held net"
foreach line $lines {
  utl::report "  $line"
}
if {!$paired} {
  exit
}

foreach name [dict keys $released] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}
set channel [open $results/eco_reroute_boxes.txt w]
puts $channel [join $boxes \n]
close $channel
write_db $results/eco_reroute.odb
utl::info FLW 972 "[dict size $released] nets lose their wires for round [expr {$round + 1}], [llength $boxes] boxes on held nets"
