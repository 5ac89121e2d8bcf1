source [file join [file dirname [info script]] .. common.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(ECO_RESULTS)
set corners {SS FF}
set_thread_count $::env(NUM_CORES)

# base revision's routed top with its sign-off parasitics, and the ECO
# revision's slice views
read_corner_libraries $corners [list $platform/lib/NLDM/fakeram_256x64.lib \
  $::env(ECO_SLICE_VIEWS)/eamt_slice_%CORNER%.lib]
read_db $::env(ECO_START)
read_functional_sdc $::env(ECO_SDC)
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_PARASITICS)/$corner.spef
}
set block [ord::get_db_block]

set start [instance_state]
set marks [dont_touch_marks]
set fill [fill_masters]
remove_fillers

# The M7 tracks that the floorplan kept free over the east third of the
# slices and the east channel are given to the result buses.
set kept 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
    incr kept
  }
}
utl::info FLW 984 "$kept M7 blockages taken out for the result buses"

# Pin order on the east half of the north edge, west to east: the buses of
# u_slice3 to u_slice0, so that the longest route, from u_slice0, runs straight
# up the east channel and each shorter route takes the next stretch to the
# west. Each bus keeps the order of its pins on the slice's east edge, turned
# onto the north edge (valid, hairpin, code, tag, then the address from bit
# 127 to bit 0), so its bits need not cross between slice and die edge.
lassign [die_box] die_x1 die_y1 die_x2 die_y2
set west [expr {($die_x1 + $die_x2) / 2 + 1.0}]
set east [expr {$die_x2 - 1.0}]
set order {}
foreach index {3 2 1 0} {
  lappend order {*}[lreverse [ports_in_order res${index}_addr res${index}_tag res${index}_code res${index}_hairpin res${index}_valid]]
}
place_edge_pins $order north $west $east M7
write_pin_placement $results/result_pins.tcl

# Each result bit of u_slice0 to u_slice2 gets an LVT repeater in the channel
# just north of its slice, at the x of its pin, so that the rest of its route
# runs straight north on a kept M7 track, and one in each further channel
# until what is left to the north edge is at most 140 um. With the limit at
# 260 um, a repeater only in every other channel, the second build of
# d1a5457's flow had 259 um spans of 3.23 kOhm and 69 fF (63 fF of it
# coupling to the neighbouring spans) at 338 ps at SS (runs/eco.rst); a span
# of half the length has half the resistance and half the capacitance.
# Left to the resizer, the repeaters stayed on the east channel, whose
# vertical tracks the three buses overflowed in global routing.
set slices [lmap index {0 1 2 3} {find_macro "^u_slice$index\$"}]
set channels {}
foreach lower [lrange $slices 0 2] upper [lrange $slices 1 3] {
  lappend channels [expr {([microns [[$lower getBBox] yMax]] + [microns [[$upper getBBox] yMin]]) / 2}]
}
lappend channels [expr {([microns [[[lindex $slices 3] getBBox] yMax]] + $die_y2) / 2}]
# BUFx4 repeaters drove their 259 um spans in 338 ps at SS on the ECO of the
# second build of d1a5457's flow; most of that was coupling (eco/route.tcl),
# and the repeaters start one size up.
set repeater_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set longest_span 140.0
set repeaters 0
foreach index {0 1 2} {
  set stops [list [lindex $channels $index]]
  while {$die_y2 - [lindex $stops end] > $longest_span} {
    set next ""
    foreach y $channels {
      if {$y > [lindex $stops end] && $y - [lindex $stops end] <= $longest_span} {
        set next $y
      }
    }
    lappend stops $next
  }
  foreach port [ports_in_order res${index}_addr res${index}_tag res${index}_code res${index}_hairpin res${index}_valid] {
    set box [[$block findBTerm $port] getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    foreach y $stops {
      insert_repeater [[$block findBTerm $port] getNet] $repeater_master $x $y eco_repeater_$repeaters
      incr repeaters
    }
  }
}
utl::info FLW 986 "$repeaters result repeaters in the channels, channels at y = [lmap y $channels {format %.2f $y}] um"

# sizes and repair on M7 wire estimates, LVT only
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M7
estimate_for_repair
foreach corner $corners {
  read_clock_parasitics $corner $::env(ECO_PARASITICS)/$corner.spef $results
}
freeze_clock_flops_macros 0
set_dont_use [get_lib_cells {*x1p*_ASAP7* *_ASAP7_75t_R *_ASAP7_75t_SL SDF* ICG* DFFHQx4*}]

# only the key and result nets, from pin to pin, may change
set result_nets [buffered_nets [lmap iterm [$block getITerms] {
  if {![string match u_slice* [[$iterm getInst] getName]] || ![string match res_* [[$iterm getMTerm] getName]]} continue
  $iterm getNet
}]]
set key_nets [buffered_nets [lmap bterm [$block getBTerms] {
  if {![string match key* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
  $bterm getNet
}]]
set supplies [lmap net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  $net getName
}]
set_dont_touch [get_nets *]
foreach net [concat $result_nets $key_nets] {
  unset_dont_touch [get_nets [$net getName]]
}
unset_dont_touch [get_nets $supplies]
utl::info FLW 985 "[llength $result_nets] result nets and [llength $key_nets] key nets free to change"

# The planned repeaters must stay, so the resizer sizes them and may add to
# them but removes no buffer.
repair_design -max_wire_length 300

# The base top's key inputs carry hold cells that the keys' setup at 550 ps
# cannot afford: on the top of e9f10ff's clean-checkout run, key2_valid ran
# through HB4xp67, BUFx2 and HB4xp67 (242 ps at SS) and missed setup by
# 81.5 ps, with 93.5 ps of hold slack at FF. The hold cells (the resizer's
# hold* instances) on key paths that miss setup at SS are taken out, and
# hold is repaired again as the base flow repairs after routing
# (flow/eamt_top/route_repair.tcl), with a 5 ps margin against slice views
# that carry the slice's derates.
set key_ports [get_ports {key*_valid key*_addr* key*_family key*_role key*_tag*}]
set hold_cells {}
foreach path [find_timing_paths -path_delay max -corner SS -from $key_ports -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[string match hold* $name] && [string match {[HB][BU]*} [get_property $cell ref_name]]} {
      dict set hold_cells $name 1
    }
  }
}
set hold_cells [dict keys $hold_cells]
foreach name $hold_cells {
  if {[$block findInst $name] eq "NULL"} {
    error "hold cell $name is not in the block"
  }
}
# remove_buffers with no name strips every buffer, so it runs only with names
# The nets on the hold cells keep their base wires to pins that are gone:
# the surviving ones lose their wires after the removal, or a route that
# holds every other net leaves them open (207 key nets on the 06b2cf7
# release base, runs/eco.rst).
set hold_nets {}
foreach name $hold_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set hold_nets [$net getName] 1
    }
  }
}
if {[llength $hold_cells]} {
  remove_buffers {*}$hold_cells
}
set cleared 0
foreach name [dict keys $hold_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 980 "[llength $hold_cells] hold cells taken out of key paths that miss setup at SS, wires of $cleared nets on them taken out"
# The M7 estimates read the result spans faster than the routed extraction,
# whose coupling between neighbouring spans they leave out: with 140 um
# spans and no margin, the estimate had no setup miss while the routed
# u_slice0 bus read -13.2 ps (res0_addr[10]: three BUFx6f spans of 104 ps at
# SS and 121 ps of slew at the port). The repair therefore sizes to a 50 ps
# setup margin.
repair_timing -setup -setup_margin 50 -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin 5 -skip_gate_cloning -skip_pin_swap
place_changes $start

restore_dont_touch $marks
set changes [changed_cells $start]
set changed [expr {[llength [dict get $changes added]] + [llength [dict get $changes resized]] \
  + [llength [dict get $changes moved]] + [llength [dict get $changes removed]]}]
take_out_wires $changes $order
write_db $results/eco_placed.odb
set channel [open $results/eco_fill.txt w]
puts $channel $fill
close $channel

set channel [open $results/reports/eco_cells.txt w]
puts $channel "M7 blockages taken out: $kept"
foreach index {0 1 2 3} {
  set xs [lmap port [ports_in_order res${index}_addr res${index}_tag res${index}_code res${index}_hairpin res${index}_valid] {
    set box [[$block findBTerm $port] getBBox]
    microns [expr {([$box xMin] + [$box xMax]) / 2}]
  }]
  puts $channel [format "u_slice%d bus on the north edge from x = %.3f to %.3f um" $index \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
foreach kind {added resized moved removed} {
  puts $channel "cells $kind: [llength [dict get $changes $kind]]"
}
puts $channel "changed $changed of [dict get $changes total] standard cells"
close $channel
