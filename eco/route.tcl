source [file join [file dirname [info script]] common.tcl]
set results $::env(ECO_RESULTS)
# later rounds (eco/route_check.tcl) route from the spliced database
set input [expr {[info exists ::env(ECO_ROUTE_INPUT)] ? $::env(ECO_ROUTE_INPUT) : "$results/eco_placed.odb"}]
set wires [expr {[info exists ::env(ECO_WIRES)] ? $::env(ECO_WIRES) : "$results/eco_wires.txt"}]
file delete -force $wires
if {$input eq "$results/eco_placed.odb"} {
  file delete -force $results/eco_routed.odb
}
set_thread_count $::env(NUM_CORES)
set route_mode [expr {[info exists ::env(ECO_ROUTE_MODE)] ? $::env(ECO_ROUTE_MODE) : "level"}]
if {$route_mode eq "held" && ![info exists ::env(ECO_SCRATCH)]} {
  # The held mode routes in a scratch block read from the ECO database's
  # DEF and the LEFs that the database was built from, in a session of its
  # own (this script again, with ECO_SCRATCH set): with the database read
  # from its own file, the detailed router stopped with signal 6 at the end
  # of its run, twice with both wires and special shapes on the held nets
  # and once with the special shapes alone (runs/eco.rst), and a block read
  # from DEF into that session's database stopped it with signal 11 in its
  # pin access. The routed nets' wires go back into the ECO database in a
  # session of its own (eco/splice.tcl), so that the database keeps its
  # hierarchy and everything else that DEF does not carry.
  read_db $input
  write_def $results/eco_scratch.def
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  set lefs [list $lef_dir/[[ord::get_db_tech] getName].lef]
  foreach lib [[ord::get_db] getLibs] {
    if {[$lib getName] eq "eamt_slice"} {
      lappend lefs $::env(ECO_SLICE_LEF)
    } else {
      lappend lefs $lef_dir/[$lib getName].lef
    }
  }
  foreach lef $lefs {
    if {![file exists $lef]} {
      error "no LEF $lef for the scratch block"
    }
  }
  set channel [open $results/eco_scratch_lefs.txt w]
  puts $channel [join $lefs \n]
  close $channel
  set ::env(ECO_SCRATCH) 1
  exec openroad -no_init -exit [info script] >@ stdout 2>@ stderr
  exit
}
if {$route_mode eq "held"} {
  set channel [open $results/eco_scratch_lefs.txt]
  set lefs [split [string trim [read $channel]] \n]
  close $channel
  read_lef -tech [lindex $lefs 0]
  foreach lef [lrange $lefs 1 end] {
    read_lef -library $lef
  }
  read_def $results/eco_scratch.def
  set ::scratch_block 1
} else {
  read_db $input
}
read_corner_libraries {SS FF} $::env(ECO_LIBRARIES)
read_functional_sdc $::env(ECO_SDC)
set block [ord::get_db_block]

# routing layers and adjustments of the level's base revision
set top_layer $::env(ECO_TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
foreach {layer adjustment} $::env(ECO_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Two ways to route. The default routes the whole level again, as the base
# revision's flow does, with every signal wire taken out; the clock nets'
# wires move with it, and on the second build of d1a5457's flow that took the
# SS insertion from 538.4 to 473.8 ps and left the staging SRAM's address
# 8.4 ps short of hold at FF, and the stage nets, routed without the base's
# strips (flow/eamt_top/strips.tcl), kept an M6 short at u_slice1's west edge
# (runs/eco.rst). ECO_ROUTE_MODE=held routes only the nets that the edits
# touched and holds every other net as special shapes that both routers
# leave alone (hold_routed_nets), the clock nets among them, in the scratch
# block read from DEF above.
set held {}
if {$route_mode eq "held"} {
  # With ECO_RELEASE_NEAR=1, the cells on the nets that are to be routed,
  # new ones and the old ones at their ends (such as the output buffers of
  # the result buses), with 1 um around each, and the nets beside them are
  # routed again (hold_routed_nets). On the release base (make signoff-eco
  # at ddb525e) that let go 1,460 nets, a clock net and stage nets among
  # them: the 16 M3 violations beside the output buffers went, but 30 new
  # ones came where those nets met held ones, with 38 slew pins on stage
  # nets and flat timing at -9.6 ps (runs/eco.rst). It is off by default.
  set near_boxes {}
  set seen [dict create]
  set release_near [expr {[info exists ::env(ECO_RELEASE_NEAR)] && $::env(ECO_RELEASE_NEAR) eq "1"}]
  foreach net [expr {$release_near ? [$block getNets] : {}}] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      set box [$inst getBBox]
      lappend near_boxes [list [expr {[$box xMin] - [dbu 1.0]}] [expr {[$box yMin] - [dbu 1.0]}] \
        [expr {[$box xMax] + [dbu 1.0]}] [expr {[$box yMax] + [dbu 1.0]}]]
    }
  }
  utl::info FLW 976 "[llength $near_boxes] cells whose neighbouring nets are routed again"
  set held [hold_routed_nets $near_boxes]

  # boxes of held nets over the last round's rule-check markers
  if {[info exists ::env(ECO_ROUTE_BOXES)]} {
    set channel [open $::env(ECO_ROUTE_BOXES)]
    set count 0
    foreach line [split [string trim [read $channel]] \n] {
      if {$line eq ""} continue
      lassign $line name layer x1 y1 x2 y2
      set net [$block findNet $name]
      if {$net eq "NULL" || ![$net isSpecial]} {
        error "box for $name, which is not a held net"
      }
      odb::dbSBox_create [lindex [$net getSWires] 0] [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2 NONE
      incr count
    }
    close $channel
    utl::info FLW 971 "$count boxes on held nets at rule-check markers"
  }
} elseif {$route_mode eq "level"} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    $net clearGuides
  }
  utl::info FLW 993 "whole-level route: wires of $cleared nets taken out"
} else {
  error "ECO_ROUTE_MODE is held or level, not $route_mode"
}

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
# Only the result buses' spans are taken: on this build's base, other
# two-pin nets that cross a slice (net3384, from the west strip at x 8.4 um
# to x 26.2 um) got an end guide on every layer across u_slice2, and the
# detailed router followed it on M6 into the slice's blockage: 12 shorts
# with VDD, VSS and the slice that no further iteration mended (the M6
# short of earlier ECO runs, net3296 at u_slice1's west edge, was
# likely of the same kind, but its guides were not read).
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] + [$net getBTermCount] != 2} continue
  if {![regexp {^(eco_repeater_\d+_in|res\d_.*)$} [$net getName]]} continue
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
      lappend spans [list $net [$net getITerms] [$net getBTerms] $driver_x $driver_y $load_x $load_y $box]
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

# On the ECO of the second build of d1a5457's flow, the detailed router laid
# the spans of one bus on neighbouring M7 tracks, 64 nm apart, for their
# whole 259 um: sign-off's extraction gave res0_addr[71]'s span 63 of its
# 69 fF as coupling to the two spans beside it, and that span 338 ps at SS.
# A repeater in every channel (eco/eamt_top/eco.tcl) halves the longest span,
# and with ECO_GAP_BLOCKAGES=1 each span also gets a top-layer track of its
# own over the slice that it crosses, with a blocked track on either side.
# The tracks are handed out in the order of the spans' loads, from those
# clear of the supply straps (whose width takes 72 nm spacing) and of held
# wires, and every other track over the slice is blocked. Blocking every
# other track by its index, as before, left about one free track per span
# (the result pins lie about 0.17 um apart on tracks clear of the straps),
# and on the derated views' ECO the detailed router kept 17 pairs of spans
# on one track for a slice's whole height, and 4 spans at 36 nm from a
# strap, which local repair cannot mend (runs/eco.rst). In the held mode
# the blockages go with the scratch block; in the whole-level mode they are
# taken out after a first pass (below).
set gap [expr {[info exists ::env(ECO_GAP_BLOCKAGES)] && $::env(ECO_GAP_BLOCKAGES) eq "1"}]
set gap_blockages {}
set span_tracks [dict create]
if {$gap && [llength $spans]} {
  set layer [[ord::get_db_tech] findLayer $top_layer]
  set half_width [expr {[$layer getWidth] / 2}]
  set clearance [expr {$half_width + [dbu 0.072]}]
  set grid [[$block findTrackGrid $layer] getGridX]
  set fixed {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $top_layer} continue
        lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach slice_box $slice_boxes {
    set crossing [lmap span $spans {
      if {[lindex $span 7] ne $slice_box} continue
      list [lindex $span 5] [[lindex $span 0] getName] $span
    }]
    if {![llength $crossing]} continue
    set crossing [lsort -integer -index 0 [lsort -index 1 $crossing]]
    set y_low [$slice_box yMin]
    set y_high [$slice_box yMax]
    set x_low [expr {[lindex $crossing 0 0] - [dbu 2.0]}]

    # tracks clear of straps and held wires over the slice
    set near [lmap box $fixed {
      lassign $box x1 y1 x2 y2
      if {$x2 <= $x_low - $clearance || $y1 >= $y_high || $y2 <= $y_low} continue
      set box
    }]
    set free {}
    foreach x $grid {
      if {$x < $x_low || $x + $half_width > $die_east} continue
      set clear 1
      foreach box $near {
        lassign $box x1 y1 x2 y2
        if {$x1 < $x + $clearance && $x2 > $x - $clearance && $y1 < $y_high && $y2 > $y_low} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend free $x
      }
    }

    # in load order, the free track nearest the load, at least two free
    # tracks east of the last one taken
    set taken [dict create]
    set last -2
    set index 0
    set moved 0
    foreach entry $crossing {
      lassign $entry load_x name span
      while {$index + 1 < [llength $free]
             && abs([lindex $free [expr {$index + 1}]] - $load_x) <= abs([lindex $free $index] - $load_x)} {
        incr index
      }
      set choice [expr {max($index, $last + 2)}]
      if {$choice >= [llength $free]} {
        utl::error FLW 935 "no free $top_layer track left for $name over the slice at y [format %.3f [microns $y_low]] um"
      }
      set track [lindex $free $choice]
      dict set taken $choice 1
      dict set span_tracks $name $track
      set moved [expr {max($moved, abs($track - $load_x))}]
      set last $choice
    }
    set count 0
    for {set choice 0} {$choice < [llength $free]} {incr choice} {
      if {[dict exists $taken $choice]} continue
      set x [lindex $free $choice]
      lappend gap_blockages [odb::dbObstruction_create $block $layer \
        [expr {$x - $half_width}] $y_low [expr {$x + $half_width}] $y_high]
      incr count
    }
    utl::info FLW 990 "[llength $crossing] spans on their own $top_layer tracks over the slice at y\
      [format %.3f [microns $y_low]] to [format %.3f [microns $y_high]] um, [llength $free] free tracks from x\
      [format %.3f [microns $x_low]] um, $count blocked, a span at most [format %.3f [microns $moved]] um from its load"
  }
}

global_route -congestion_iterations 30 -congestion_report_file $results/reports/eco_congestion.rpt -verbose

set tech [ord::get_db_tech]
set top [$tech findLayer $top_layer]
set half [dbu 0.6]
# The detailed router turns guides into global routing cells and lays a
# span's trunk in one column of them, where the track assignment then picks
# a track. A column guide as wide as the others (1.2 um, three columns of
# 0.57 um) let the trunk land in a column without the span's own track: on
# the derated views' ECO that gave 16,435 violations after the first
# iteration against 5,921 with the old blockages (runs/eco.rst).
set cell_columns [[$block getGCellGrid] getGridX]
foreach span $spans {
  lassign $span net iterms bterms driver_x driver_y load_x load_y
  foreach term [concat $iterms $bterms] {
    $term connect $net
  }
  if {[dict exists $span_tracks [$net getName]]} {
    # the one global routing cell column that holds the span's own track
    set track_x [dict get $span_tracks [$net getName]]
    set column_index [lsearch -integer -bisect $cell_columns $track_x]
    set column_high [expr {$column_index + 1 < [llength $cell_columns] ? [lindex $cell_columns $column_index+1] : $die_east}]
    set column [list [expr {[lindex $cell_columns $column_index] + 1}] [expr {$column_high - 1}]]
  } else {
    set track_x $load_x
    set column [list [expr {$track_x - $half}] [expr {$track_x + $half}]]
  }
  odb::dbGuide_create $net $top $top [odb::new_Rect [lindex $column 0] [expr {min($driver_y, $load_y) - $half}] \
    [lindex $column 1] [expr {max($driver_y, $load_y) + $half}]] 0
  foreach {x y} [list $driver_x $driver_y $load_x $load_y] {
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [$top getRoutingLevel]} continue
      odb::dbGuide_create $net $layer $layer [odb::new_Rect [expr {min($x, $track_x) - $half}] [expr {$y - $half}] \
        [expr {max($x, $track_x) + $half}] [expr {$y + $half}]] 0
    }
  }
}

# With ECO_HELD_KEEPOUT=1 the held nets' line ends in the new nets' guides
# get keep-out boxes (held_end_keepouts, eco/common.tcl), which the
# detailed router respects with its ordinary spacing.
if {$route_mode eq "held" && [info exists ::env(ECO_HELD_KEEPOUT)] && $::env(ECO_HELD_KEEPOUT) eq "1"} {
  held_end_keepouts $held
}

if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "global_route"} {
  # written with the nets still held and the track blockages in place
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

set report $results/reports/eco_route_drc.rpt
if {$route_mode eq "held"} {
  # Rounds of detailed routing until no violation is left or the rounds run
  # out. A held net named in a violation is let go after its round and
  # routed with the changed nets in the next (unhold_nets): its held wire
  # may lie on a pin of a new cell, which no router can mend. That has
  # never worked: in make signoff at ae8f287 the let-go net's guides
  # stopped the router (DRT-0215 on its pins, then DRT-0218) in the second
  # scratch round, twice. One round is therefore the default, and what it
  # leaves goes to the rule check after the splice, whose next scratch
  # round routes the new net again around a box on the held one.
  set rounds [expr {[info exists ::env(ECO_ROUTE_ROUNDS)] ? $::env(ECO_ROUTE_ROUNDS) : 1}]
  for {set round 1} {$round <= $rounds} {incr round} {
    route_details [list -droute_end_iter 64 -output_drc $report -verbose 1]
    set channel [open $report]
    set left [regexp -all {violation type:} [read $channel]]
    close $channel
    utl::info FLW 991 "detailed route, round $round: $left violations"
    file copy -force $report $report.$round
    if {!$left || $round == $rounds} break
    set names [lmap name [violation_nets $report 1] {
      if {![info exists ::held_nets($name)]} continue
      set name
    }]
    if {![llength $names]} break
    set held [unhold_nets $held $names]
  }
} elseif {$gap} {
  # With the track blockages in place the router's fifth iteration, the
  # first on guide tiles, ran on one thread at 21 GB for over 15 minutes
  # after four iterations had left 75 violations (without blockages, on the
  # ECO before, it took no time). The first pass therefore stops after four
  # iterations, the blockages are taken out, and a second pass mends the
  # rest from the first pass's wires.
  route_details [list -droute_end_iter 3 -output_drc $report -verbose 1]
  foreach blockage $gap_blockages {
    odb::dbObstruction_destroy $blockage
  }
  utl::info FLW 994 "[llength $gap_blockages] track blockages taken out after the first pass"
  set gap_blockages {}
  # On the second build of d1a5457's flow this pass stood at 130 violations
  # from its third to its eighth iteration, about a minute each, nearly all
  # shorts on M6 and M7; it stops after 16, and sign-off judges what is left.
  route_details [list -droute_end_iter 15 -output_drc $report -verbose 1]
} else {
  route_details [list -droute_end_iter 64 -output_drc $report -verbose 1]
  # Every whole-level route of the ECO without the base's strip settings
  # kept one M6 short at u_slice1's west edge (net3296 into the slice's
  # blockage and VDD, runs/eco.rst). The nets named in what the router
  # leaves get their wires taken out and are routed again, once, the rest
  # held by their wires. On a net whose guide crossed a slice this did not
  # help (12 violations before, 28 after); the span rule above mends that
  # cause.
  for {set round 1} {$round <= 1} {incr round} {
    set names [violation_nets $report]
    utl::info FLW 995 "detailed route: [llength $names] signal nets in violations: [lrange $names 0 9]"
    if {![llength $names]} break
    foreach name $names {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    file copy -force $report $report.$round
    route_details [list -droute_end_iter 64 -output_drc $report -verbose 1]
  }
}

# In the held mode the track blockages stand only in the scratch block.
if {$route_mode eq "held"} {
  set gap_blockages {}
}
# The routed database is written with the held nets (if any) and the track
# blockages as they are, and eco/finish.tcl releases the nets, takes the
# blockages out, fills and writes the results in a session of its own.
set channel [open $results/eco_gap_blockages.txt w]
foreach blockage $gap_blockages {
  set box [$blockage getBBox]
  puts $channel [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $channel
set channel [open $results/eco_held_nets.txt w]
puts $channel [join [lmap net $held {$net getName}] \n]
close $channel
if {$route_mode eq "held"} {
  # the scratch block's routed nets, for eco/splice.tcl; the held nets keep
  # their wires in the ECO database
  write_routed_wires $wires
  set channel [open $results/eco_held_nets.txt w]
  close $channel
} else {
  write_db $results/eco_routed.odb
}
