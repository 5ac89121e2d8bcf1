# The top ECO's last hold misses, mended without a new wire: on the routed
# and extracted ECO database, a data-path cell of a faster threshold (LVT or
# SLVT) on a hold path at FF whose slack is under the margin moves to the
# RVT cell of the same function and footprint, as long as setup at SS
# through it keeps its own margin. Same footprint and pins, so no wire
# changes and the extracted parasitics stay valid; the database, DEF and
# netlist are written again for the GDS.
#
# The margin covers the gap between this analysis and sign-off's: on the ECO
# of the top rebuilt at cffa2a5, the ECO's own report read +3.6 ps of hold
# at worst, and sign-off read -0.04 ps at FF on key1_valid into
# u_counters/slice[1].event_tap[0], behind hold4948 (HB4xp67, LVT) that the
# ECO's hold repair had put there (runs/eco.rst). On the ECO of make signoff
# at ae8f287 this analysis read key hold +5.7 ps into u_slice3 and sign-off
# -0.48 ps (key3_addr[70], behind its LVT port buffer), so the margin is
# 10 ps.
source [file join [file dirname [file normalize [info script]]] .. common.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7
set corners {SS FF}
set_thread_count $::env(NUM_CORES)
set results $::env(ECO_RESULTS)

read_corner_libraries $corners [list $platform/lib/NLDM/fakeram_256x64.lib \
  $::env(ECO_SLICE_VIEWS)/eamt_slice_%CORNER%.lib]
read_db $results/6_final.odb
read_functional_sdc $::env(ECO_SDC)
foreach corner $corners {
  read_spef -corner $corner $results/6_final.spef
}
set block [ord::get_db_block]

# in ps
set hold_margin 10
set setup_margin 10

# the worst slack over every path group
proc worst {side corner} {
  set slack ""
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    error "hold_swap.tcl: no $side path at $corner"
  }
  return $slack
}

proc output_pins {cell} {
  return [get_pins -of_objects $cell -filter "direction == output"]
}

# setup at SS through a cell's outputs, the worst of them
proc setup_through {cell} {
  set slack ""
  foreach pin [output_pins $cell] {
    foreach path [find_timing_paths -path_delay max -corner SS -through $pin -group_path_count 1] {
      set value [get_property $path slack]
      if {$slack eq "" || $value < $slack} {
        set slack $value
      }
    }
  }
  return $slack
}

utl::report [format "before: hold at FF %.2f ps, setup at SS %.2f ps" [worst min FF] [worst max SS]]
set swapped {}
set refused {}
# One swap a round: a swap changes the netlist, so the paths found before it
# are read no further.
for {set round 1} {$round <= 50} {incr round} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -corner FF -slack_max $hold_margin \
      -group_path_count 10000 -endpoint_path_count 1] {
    set names {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      lappend names [get_full_name [get_cells -of_objects $pin]]
    }
    lappend ends [list [get_full_name [get_property $path endpoint]] $names]
  }
  if {![llength $ends]} break
  set progress 0
  foreach item $ends {
    lassign $item end names
    foreach name $names {
      if {[dict exists $swapped $name] || [dict exists $refused $name]} continue
      set master [get_property [get_cells $name] ref_name]
      # data-path cells only: no flop, latch, clock gate or clock cell
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master] || [string match clk* $name]} continue
      if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} $master -> function vt]} continue
      set twin ${function}_ASAP7_75t_R
      if {[get_lib_cells -quiet */$twin] eq ""} continue
      replace_cell $name $twin
      set setup [setup_through [get_cells $name]]
      if {$setup ne "" && $setup < $setup_margin} {
        replace_cell $name $master
        dict set refused $name "setup at SS [format %.2f $setup] ps as $twin"
        continue
      }
      dict set swapped $name "$master -> $twin (for $end)"
      set progress 1
      break
    }
    if {$progress} break
  }
  if {!$progress} break
}
dict for {name change} $swapped {
  utl::info FLW 998 "threshold swap for hold: $name $change"
}
dict for {name reason} $refused {
  utl::info FLW 999 "no threshold swap for hold: $name, $reason"
}
set hold [worst min FF]
set setup [worst max SS]
utl::report [format "after %d swaps: hold at FF %.2f ps, setup at SS %.2f ps" [dict size $swapped] $hold $setup]
if {$hold < $hold_margin} {
  utl::warn FLW 995 [format "hold at FF %.2f ps is still under the %d ps margin" $hold $hold_margin]
}

# the database for the GDS, as finish.tcl wrote it
if {[dict size $swapped]} {
  write_db $results/6_final.odb
  write_def $results/6_final.def
  write_verilog $results/6_final.v
}
