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

# On the ECO of the second build of d1a5457's flow, the detailed router laid
# the spans of one bus on neighbouring M7 tracks, 64 nm apart, for their
# whole 259 um: sign-off's extraction gave res0_addr[71]'s span 63 of its
# 69 fF as coupling to the two spans beside it, and that span 338 ps at SS.
# With ECO_GAP_BLOCKAGES=1 every other top-layer track over the result
# buses' columns is blocked while the nets are routed, so a free track stands
# between two spans; the pins of a bus lie about 0.19 um apart, so the wider
# pitch fits under each bus. The blockages end 3 um short of the north edge,
# where the pins lie, and are taken out again after routing. On that build
# the detailed router did not converge with them (eco/route.tcl's two passes
# below, runs/eco.rst), so by default the spans are shortened instead: a
# repeater in every channel (eco/eamt_top/eco.tcl) halves the longest span,
# and its wire delay falls with the square of the length. A non-default rule
# of three times the spacing on the spans did the same as the blockages, but
# the detailed router took 36 minutes an iteration with it and was stopped
# at 715 violations. In the held mode, with every other net held, the
# blockages stay for the whole route and go with the scratch block: on the
# release base's ECO placement that route ended with no violation after
# nine iterations (about an hour at 6 threads), and the ECO's own extraction
# read u_slice0's results at +50.7 ps, against -11.8 ps routed without the
# blockages (runs/eco.rst); both repeaters in every channel and the
# blockages are used for the top.
set gap [expr {[info exists ::env(ECO_GAP_BLOCKAGES)] && $::env(ECO_GAP_BLOCKAGES) eq "1"}]
set gap_blockages {}
if {$gap && [llength $spans]} {
  set layer [[ord::get_db_tech] findLayer $top_layer]
  set half_width [expr {[$layer getWidth] / 2}]
  # the result buses' spans only: a whole-level route also gives guides of
  # their own to the other two-pin nets that cross a slice
  set result_spans [lmap span $spans {
    set name [[lindex $span 0] getName]
    if {![regexp {^(eco_repeater_\d+_in|res\d_.*)$} $name]} continue
    set span
  }]
  set x_low [expr {[tcl::mathfunc::min {*}[lmap span $result_spans {lindex $span 5}]] - [dbu 1.0]}]
  set y_low [expr {[tcl::mathfunc::min {*}[lmap span $result_spans {expr {min([lindex $span 4], [lindex $span 6])}}]] - [dbu 1.0]}]
  set y_high [expr {[[$block getDieArea] yMax] - [dbu 3.0]}]
  set grid [$block findTrackGrid $layer]
  set index 0
  foreach x [$grid getGridX] {
    incr index
    if {$index % 2 || $x < $x_low || $x + $half_width > $die_east} continue
    lappend gap_blockages [odb::dbObstruction_create $block $layer \
      [expr {$x - $half_width}] $y_low [expr {$x + $half_width}] $y_high]
  }
  utl::info FLW 990 "[llength $gap_blockages] $top_layer tracks blocked between the spans, x from\
    [format %.3f [expr {$x_low / double([$block getDbUnitsPerMicron])}]] um, y from\
    [format %.3f [expr {$y_low / double([$block getDbUnitsPerMicron])}]] to\
    [format %.3f [expr {$y_high / double([$block getDbUnitsPerMicron])}]] um"
}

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
  # may lie on a pin of a new cell, which no router can mend.
  set rounds [expr {[info exists ::env(ECO_ROUTE_ROUNDS)] ? $::env(ECO_ROUTE_ROUNDS) : 3}]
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
    global_route -start_incremental
    set held [unhold_nets $held $names]
    global_route -end_incremental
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
