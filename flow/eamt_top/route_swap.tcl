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

# pins over the slew limit at either corner; report_check_types prints its
# report, so it is caught in a variable (read as its return value, it was
# empty, and the swaps for slew below found nothing in the runs up to 2f6aba6)
proc slew_violators {} {
  set pins {}
  foreach corner $::env(CORNERS) {
    # the body runs in the helper's own frame, so the corner goes in by value
    with_output_to_variable report [list report_check_types -max_slew -violators -scenes $corner]
    foreach line [split $report "\n"] {
      if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
        dict set pins $pin_name 1
      }
    }
  }
  if {[sta::max_slew_violation_count] && ![dict size $pins]} {
    error "route_swap.tcl: [sta::max_slew_violation_count] slew violations, but none read from the report"
  }
  return [dict keys $pins]
}

# drivers of the nets over the slew limit at either corner
set swapped 0
for {set round 0} {$round < 3 && [sta::max_slew_violation_count]} {incr round} {
  foreach pin_name [slew_violators] {
    set net [get_nets -of_objects [get_pins $pin_name]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set inst [data_cell $driver]
      if {$inst ne "NULL"} {
        incr swapped [faster $inst]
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

# Hold misses left by the repair: a data cell on the path moves to the next
# slower threshold, and back if the setup slack through it then falls under
# 10 ps. The repair's last round read key hold +3.0 ps, and this step, on the
# same wires and parasitics, read -0.9 ps at FF on key3_addr[70] into
# u_slice3 behind its LVT port buffer (make signoff at ae8f287), which
# sign-off failed by 0.45 ps.
proc slower {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV|HB|AND|OR|NAND|NOR|XOR|XNOR|AO|OA|A2O|O2A|MAJ)} $master]} {
    return ""
  }
  set twin [string map {_75t_L _75t_R _75t_SL _75t_L} $master]
  set twin_master [[ord::get_db] findMaster $twin]
  if {$twin eq $master || $twin_master eq "NULL"} {
    return ""
  }
  $inst swapMaster $twin_master
  return $master
}

# The candidates are gathered first, because each timing query after a
# swap frees the paths of the one before.
set slowed 0
for {set round 0} {$round < 3 && [sta::worst_slack -min] < 2.0} {incr round} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 2.0 -group_path_count 100] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set inst [data_cell $pin]
      if {$inst ne "NULL"} {
        dict set candidates [$inst getName] [get_full_name $pin]
      }
    }
  }
  set moved 0
  dict for {name pin_name} $candidates {
    set inst [$block findInst $name]
    set master [slower $inst]
    if {$master eq ""} continue
    set through [find_timing_paths -through [get_pins $pin_name] -path_delay max -group_path_count 1]
    if {[llength $through] && [get_property [lindex $through 0] slack] >= 10.0} {
      incr slowed
      incr moved
    } else {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
  if {!$moved} break
}
utl::info FLW 952 "$slowed cells moved to a slower threshold for hold"
report_state "threshold swaps"

# A repeater that still drives a net over the slew limit is made stronger in
# place. In the third repair round of the top at 8 threads (flow of this
# commit), three stage nets were left at up to 375 ps: each driven by a BUFx2
# across a slice along a detour of 210 um on M2, M3 and M5 that the rounds'
# incremental global route gave it. A stronger cell of the same function has
# a larger footprint, so it is legalized with every other cell locked, and
# only the nets on the resized cells lose their wires and are routed again
# over the rest of the routed level.
proc stronger {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV)x(\d+)(f?)_ASAP7_75t_(\w+)$} $master -> kind size suffix vt]} {
    return 0
  }
  foreach next {2 3 4 5 6 8 10 11 12 13 16 20 24} {
    if {$next <= $size} continue
    foreach candidate [list ${kind}x${next}_ASAP7_75t_$vt ${kind}x${next}f_ASAP7_75t_$vt] {
      set twin [[ord::get_db] findMaster $candidate]
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $candidate]} {
          set barred 1
        }
      }
      if {$twin ne "NULL" && !$barred} {
        $inst swapMaster $twin
        return 1
      }
    }
  }
  return 0
}

# Up to three passes: each pass's new wires are extracted again, and their
# slews decide the next. At 1892a27 one pass made wire4925, wire4914 and
# wire4942 stronger, and the new wires left net4942 (BUFx2 wire4943, the
# next repeater of the same stage net) at 326.1 ps against 320 at SS, which
# sign-off's electrical check failed.
proc stronger_pass {pass} {
  global block
  set upsized {}
  # the global router follows the changes from here on
  uplevel #0 {source $::env(FLOW_DIR)/eamt_top/route.tcl}
  global_route -start_incremental
  foreach pin_name [slew_violators] {
    set net [get_nets -of_objects [get_pins $pin_name]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set inst [data_cell $driver]
      if {$inst eq "NULL" || [dict exists $upsized [$inst getName]]} continue
      set before [[$inst getMaster] getName]
      # one size up at a time, at most four, until the net's pins meet
      for {set step 0} {$step < 4} {incr step} {
        set over 0
        foreach pin [get_pins -of_objects $net] {
          if {[get_full_name $pin] in [slew_violators]} {
            set over 1
          }
        }
        if {!$over || ![stronger $inst]} break
      }
      if {[[$inst getMaster] getName] ne $before} {
        dict set upsized [$inst getName] "$before -> [[$inst getMaster] getName]"
      }
    }
  }
  dict for {name change} $upsized {
    utl::info FLW 989 "pass $pass, stronger driver $name: $change"
  }
  if {![dict size $upsized]} {
    global_route -end_incremental -allow_congestion
    return 0
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $upsized [$inst getName]]} {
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
  set nets {}
  dict for {name change} $upsized {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        dict set nets [$net getName] 1
      }
    }
  }
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/5_2_route_swap${pass}_congestion.rpt
  utl::info FLW 990 "pass $pass: [dict size $upsized] drivers made stronger, [dict size $nets] nets routed again"
  route_retrying [list -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/5_2_route_swap${pass}_drc.rpt]
  # written before extraction, which drops the router's patches
  write_db $::env(RESULTS_DIR)/5_2_route.odb
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_route_swap.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_swap.spef
  }
  report_state "stronger drivers, pass $pass"
  return [dict size $upsized]
}

set made 0
if {[sta::max_slew_violation_count]} {
  define_process_corner -ext_model_index 0 X
}
for {set pass 1} {$pass <= 3 && [sta::max_slew_violation_count]} {incr pass} {
  set count [stronger_pass $pass]
  incr made $count
  if {!$count} break
}
if {!$made} {
  write_db $::env(RESULTS_DIR)/5_2_route.odb
}
report_state "stronger drivers"
report_vt_share
