source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/backend.tcl
read_db $::env(RESULTS_DIR)/5_2_route_repaired.odb
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

# the parasitics that the repair extracted from these same wires: extracting
# here would drop the router's patches from the database that this step writes
set spef $::env(RESULTS_DIR)/5_2_route_repaired.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_false_path -from [get_ports {scan_en test_mode}]

proc report_state {stage} {
  utl::report "$stage: setup WNS [format %.1f [sta::worst_slack -max]] ps,\
    hold WNS [format %.1f [sta::worst_slack -min]] ps, [sta::max_slew_violation_count] slew violations"
}
report_state "repair after routing"

# A cell moves to the next faster threshold, which keeps its footprint and
# its pins, so no wire changes. The repair after routing routes every net
# again, and the new wires left a few slews and the reset's path to
# u_slice3's stage over their limits, which another such round would only
# move elsewhere.
proc faster {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV|HB|AND|OR|NAND|NOR|XOR|XNOR|AO|OA|A2O|O2A|MAJ)} $master]} {
    return 0
  }
  set twin [string map {_75t_R _75t_L _75t_L _75t_SL} $master]
  set twin_master [[ord::get_db] findMaster $twin]
  if {$twin eq $master || $twin_master eq "NULL"} {
    return 0
  }
  $inst swapMaster $twin_master
  return 1
}

proc data_cell {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return NULL
    }
  }
  return $inst
}

# drivers of the nets over the slew limit at either corner
set swapped 0
for {set round 0} {$round < 3 && [sta::max_slew_violation_count]} {incr round} {
  foreach corner $::env(CORNERS) {
    foreach line [split [report_check_types -max_slew -violators -scenes $corner] "\n"] {
      if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
      set net [get_nets -of_objects [get_pins $pin_name]]
      foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        set inst [data_cell $driver]
        if {$inst ne "NULL"} {
          incr swapped [faster $inst]
        }
      }
    }
  }
}

# the data cells of every failing setup path
for {set round 0} {$round < 4 && [sta::worst_slack -max] < 0} {incr round} {
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100] {
    foreach pin [[$path_end path] pins] {
      set inst [data_cell $pin]
      if {$inst ne "NULL"} {
        incr swapped [faster $inst]
      }
    }
  }
}
utl::info FLW 981 "$swapped cells moved to a faster threshold"
report_state "threshold swaps"
report_vt_share
write_db $::env(RESULTS_DIR)/5_2_route.odb
