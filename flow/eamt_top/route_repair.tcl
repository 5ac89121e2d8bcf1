source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/backend.tcl
read_db $::env(RESULTS_DIR)/5_2_route_drt.odb
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

# extracted parasitics of the routed wires at both corners
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_drt.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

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
# with every other cell locked, and route every net again along its guides.
# The first round's new wires left 17 slew pins at SS (worst 418.1 ps, stage
# nets between the slices, sign-off run on the top rebuilt at 2f6aba6) that
# no threshold swap could mend, since their drivers were already SLVT; the
# later rounds repair what the earlier round's wires left, with a larger slew
# margin, and change only a few cells.
proc repair_round {round} {
  global block
  set block [ord::get_db_block]

  # cells as they stand, to find what the repair changes
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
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
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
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

  # The changed nets get guides of their own, and every net is then routed
  # again along its guides. Routing only the changed nets over the others' old
  # wires left 344,754 violations at 90% of the detailed router's first pass
  # with every net's guides kept, and 202,020 at half of it with the changed
  # nets' guides alone.
  # The strips' reduced M3 and M5 capacity holds for the guides of the first
  # global route, but the detailed wires already there exceed it, and the
  # incremental route then stopped with GRT-0116. Its overflow is reported
  # and left to the detailed router, whose own violation count decides.
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/5_2_route_repair${round}_congestion.rpt
  set rerouted 0
  if {[dict size $changed]} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
  }
  utl::info FLW 980 "round $round: [dict size $changed] cells added or resized, $rerouted nets routed again along their guides"
  if {$rerouted} {
    route_retrying [list -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/5_2_route_repair${round}_drc.rpt]
    check_antennas
    # written before extraction, which drops the router's patches (the
    # min-area patches on M2 to M6 that sign-off's routing check reads)
    write_db $::env(RESULTS_DIR)/5_2_route_repaired.odb

    # timing on the parasitics of the new routes, kept for the threshold swaps
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_2_route_repaired.spef
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_repaired.spef
    }
  }
  report_state "repair after routing, round $round"
  return $rerouted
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
