source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/backend.tcl
read_db $::env(RESULTS_DIR)/5_2_route_drt.odb
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

# Extraction runs in a session of its own on the written database. It
# rewrites every routed wire of the block it reads, drops the router's
# patches and leaves zero-length segments, and the first detailed route of a
# session takes the kept wires from the block as they stand. On the top
# rebuilt at cffa2a5, routing the first round's changed nets after extraction
# in the same session left 409,757 violations after the first pass, and the
# router then crashed.
proc extract_routed {db spef} {
  set ::env(EXTRACT_DB) $db
  set ::env(EXTRACT_SPEF) $spef
  file delete $spef
  exec $::env(OPENROAD_EXE) -no_splash -exit $::env(FLOW_DIR)/eamt_top/route_extract.tcl \
    >& $::env(LOG_DIR)/5_2_route_repair_extract.log
  if {![file exists $spef]} {
    error "extraction of $db wrote no $spef"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(RESULTS_DIR)/5_2_route_drt.spef
extract_routed $::env(RESULTS_DIR)/5_2_route_drt.odb $spef

# the flow's own mode, as in the repair after the tree
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_false_path -from [get_ports {scan_en test_mode}]

proc report_state {stage} {
  utl::report "$stage: setup WNS [format %.1f [sta::worst_slack -max]] ps,\
    hold WNS [format %.1f [sta::worst_slack -min]] ps, [sta::max_slew_violation_count] slew violations"
}
report_state "detailed route"

# One round: repair on the extracted wires, place the new and resized cells
# with every other cell locked, and route again only the nets whose pins
# changed, over the other nets' wires. The first round's new wires left 17
# slew pins at SS (worst 418.1 ps, stage nets between the slices, sign-off
# run on the top rebuilt at 2f6aba6) that no threshold swap could mend, since
# their drivers were already SLVT; the later rounds repair what the earlier
# round's wires left, with a larger slew margin, and change only a few cells.
proc repair_round {round} {
  global block spef
  set block [ord::get_db_block]
  set start [clock seconds]
  report_state "repair after routing, before round $round"

  # cells and net pins as they stand, to find what the repair changes
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set pins_before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }

  # the layers and adjustments of the global route, for the changed nets
  uplevel #0 {source $::env(FLOW_DIR)/eamt_top/route.tcl}
  global_route -start_incremental
  set_dont_use $::env(DONT_USE_CELLS)
  set_dont_use [get_lib_cells */HB*]
  if {$round == 1} {
    # The placement's repair went by estimated wires. Long routed nets of the
    # table-write stages then reached 553.8 ps of slew at SS against 320, and
    # their repeaters were too weak for the reset's 450 um to u_slice3's
    # stage. The delay cells serve hold alone. Free, the first repair of this
    # kind took HB1xp67 as the repeater of long nets, which put 392 ps into
    # one stage.
    repair_design -slew_margin 10 -cap_margin 10 -verbose
  } else {
    repair_design -slew_margin 20 -cap_margin 10 -verbose
  }
  repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
  unset_dont_use [get_lib_cells */HB*]

  # The slice views carry the slice's own derates in their input constraints
  # (flow/eamt_slice/views.tcl), so the captures inside the slices need no
  # more hold uncertainty than the SDC's. Until they did, the slices' clock
  # pins took 28 ps more for the derate that the views left out.
  repair_timing -hold -hold_margin 5 -max_buffer_percent 10 -verbose

  # Only new and resized cells are placed: every other cell is locked.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      dict set changed $name 1
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # Nets routed again: new nets, nets whose pins changed (buffers, removed
  # buffers, swapped pins) and nets on a new, resized or moved cell, whose
  # pin shapes changed. Every other net keeps its wires and patches, which
  # the detailed router leaves alone in its first three passes and only rips
  # up near a violation after them.
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $changed $name]
        || [lrange [dict get $before $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      dict set moved $name 1
    }
  }
  set dirty {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      lappend dirty $net
      continue
    }
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        lappend dirty $net
        break
      }
    }
  }
  set removed [llength [lmap name [dict keys $before] {
    if {[$block findInst $name] ne "NULL"} continue
    set name
  }]]
  foreach net $dirty {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # The strips' reduced M3 and M5 capacity holds for the guides of the first
  # global route, but the detailed wires already there exceed it, and the
  # incremental route then stopped with GRT-0116. Its overflow is reported
  # and left to the detailed router, whose own violation count decides.
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/5_2_route_repair${round}_congestion.rpt

  # what the detailed router will route: the selected nets, and any other
  # net that the incremental global route left without wires
  set rerouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [net_pins $net]] > 1} {
      incr rerouted
    }
  }
  set violations 0
  set route_start [clock seconds]
  if {$rerouted} {
    set drc_report $::env(REPORTS_DIR)/5_2_route_repair${round}_drc.rpt
    file delete $drc_report
    route_retrying [list -droute_end_iter 64 -verbose 1 -output_drc $drc_report]
    if {![file exists $drc_report]} {
      error "detailed route wrote no $drc_report"
    }
    set report [open $drc_report]
    set violations [regexp -all -line {^violation type:} [read $report]]
    close $report
    check_antennas
    # written before extraction, which drops the router's patches (the
    # min-area patches on M2 to M6 that sign-off's routing check reads)
    write_db $::env(RESULTS_DIR)/5_2_route_repaired.odb

    # timing on the parasitics of the new routes, kept for the threshold swaps
    set spef $::env(RESULTS_DIR)/5_2_route_repaired.spef
    extract_routed $::env(RESULTS_DIR)/5_2_route_repaired.odb $spef
  }
  set end [clock seconds]
  utl::info FLW 980 "round $round: [dict size $changed] cells added or resized, $removed removed,\
    [dict size $moved] placed, [llength $dirty] nets selected and $rerouted routed again, $violations detailed-route violations,\
    [expr {$end - $route_start}] s of routing and extraction, [expr {$end - $start}] s in all"
  report_state "repair after routing, round $round"
  return $rerouted
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}

# Rounds until nothing is left to repair, at most three: the first round
# always runs; each later one only while slews, setup or hold remain.
set rerouted [repair_round 1]
for {set round 2} {$round <= 3} {incr round} {
  if {[sta::max_slew_violation_count] == 0 && [sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0} {
    break
  }
  incr rerouted [repair_round $round]
}
if {!$rerouted} {
  # nothing changed: the routed database as the router wrote it, patches included
  file copy -force $::env(RESULTS_DIR)/5_2_route_drt.odb $::env(RESULTS_DIR)/5_2_route_repaired.odb
  file copy -force $spef $::env(RESULTS_DIR)/5_2_route_repaired.spef
}
report_state "repair after routing"
report_vt_share
