source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(LEVEL_DIR)/clock_cells.tcl
set block [ord::get_db_block]
fixed_spans

proc center_y {iterm} {
  return [microns [lindex [iterm_center $iterm] 1]]
}

# slice clock pins, south to north
set slice_pins {}
foreach slice [instances_of_master eamt_slice] {
  set pin [$slice findITerm clk]
  lappend slice_pins [list [center_y $pin] $pin]
}
set slice_pins [lsort -real -index 0 $slice_pins]
if {[llength $slice_pins] != 4} {
  utl::error FLW 960 "[llength $slice_pins] slices, the tree is planned for four"
}
set pin_y [lmap entry $slice_pins {lindex $entry 0}]

# The trunk and branches run north in the west channel, between the die edge
# and the slices' halo.
set clock_port [$block findBTerm clk]
set clock [$clock_port getNet]
set port_y [microns [expr {([[$clock_port getBBox] yMin] + [[$clock_port getBBox] yMax]) / 2}]]
lassign [die_box] die_x1
set column_west [microns [[[[lindex $slice_pins 0 1] getInst] getBBox] xMin]]
set trunk_x [expr {($die_x1 + $column_west - $::env(SRAM_HALO)) / 2}]

# The trunk ends midway between the outer slice pins. From there a branch runs
# to a tap midway between each pair of pins, and on to a tap beside every pin,
# so every tap lies the same wire length from the trunk's end.
set middle_y [expr {([lindex $pin_y 0] + [lindex $pin_y 3]) / 2}]
set south_y [expr {([lindex $pin_y 0] + [lindex $pin_y 1]) / 2}]
set north_y [expr {([lindex $pin_y 2] + [lindex $pin_y 3]) / 2}]
set trunk $::env(CLOCK_TRUNK_BUFFER)
set tap $::env(CLOCK_TAP_BUFFER)

# trunk
set trunk_south [clock_net clk_trunk_south]
set trunk_north [clock_net clk_trunk_north]
clock_buffer clk_trunk_root $trunk $clock $trunk_south $trunk_x $port_y
clock_buffer clk_trunk_repeater $trunk $trunk_south $trunk_north $trunk_x [expr {($port_y + $middle_y) / 2}]

# The trunk's end and each branch point have a buffer for each way they
# drive, so that no buffer carries the other way's wire.
set branch_south [clock_net clk_branch_south]
set branch_north [clock_net clk_branch_north]
clock_buffer clk_trunk_end_south $trunk $trunk_north $branch_south $trunk_x $middle_y
clock_buffer clk_trunk_end_north $trunk $trunk_north $branch_north $trunk_x $middle_y

# branches, one leg to each pin's tap
set legs {}
for {set index 0} {$index < 4} {incr index} {
  set parent [expr {$index < 2 ? $branch_south : $branch_north}]
  set leg [clock_net clk_leg_$index]
  clock_buffer clk_branch_$index $trunk $parent $leg $trunk_x [expr {$index < 2 ? $south_y : $north_y}]
  lappend legs $leg
}

# Each pin's tap has three twin buffers on the same leg. One drives the
# slice's clock pin, one the top's registers nearest to that tap and one the
# clock gates among them. The tree builder would otherwise split registers and
# gates itself, with a copy of the tap buffer placed away from the branch.
set group_nets {}
set gate_nets {}
for {set index 0} {$index < 4} {incr index} {
  lassign [lindex $slice_pins $index] y pin
  set parent [lindex $legs $index]
  set slice_net [clock_net clk_slice_$index]
  set group_net [clock_net clk_group_$index]
  set gate_net [clock_net clk_gates_$index]
  clock_buffer clk_tap_slice_$index $tap $parent $slice_net $trunk_x $y
  clock_buffer clk_tap_group_$index $tap $parent $group_net $trunk_x $y
  clock_buffer clk_tap_gates_$index $tap $parent $gate_net $trunk_x $y
  $pin disconnect
  $pin connect $slice_net
  lappend group_nets $group_net
  lappend gate_nets $gate_net
}

# Clock gates take the tree's threshold and a strong drive. The mapped RVT
# ICGx1 took 60 to 190 ps from its clock pin to its registers at SS, by its
# fanout, and spread the strip's gated registers over 145 ps.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
foreach inst [instances_of_master ICG*] {
  $inst swapMaster $gate_master
}

# Clock gates go beside their registers, so that no gated net carries a long
# wire. The placer puts some gates next to their enable registers instead.
set moved 0
foreach inst [instances_of_master ICG*] {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach sink [[$output getNet] getITerms] {
      if {[$sink isInputSignal]} {
        lassign [iterm_center $sink] x y
        set sum_x [expr {$sum_x + [microns $x]}]
        set sum_y [expr {$sum_y + [microns $y]}]
        incr count
      }
    }
  }
  if {!$count} continue
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  lassign [lmap value [$inst getLocation] {microns $value}] gate_x gate_y
  if {abs($x - $gate_x) + abs($y - $gate_y) > 10.0} {
    place_clock_cell $inst $x $y
    incr moved
  }
}
utl::info FLW 964 "$moved clock gates moved to their registers"

# The top's registers, clock gates and SRAMs go to the group of the nearest
# tap: the strip and the lowest channel to the first, the other channels to
# the tap beside them.
set ::detached_macro_clocks {}
set counts {0 0 0 0}
set gate_counts {0 0 0 0}
foreach iterm [$clock getITerms] {
  set inst [$iterm getInst]
  if {[string match clk_trunk_root [$inst getName]]} continue
  set y [center_y $iterm]
  set nearest 0
  for {set index 1} {$index < 4} {incr index} {
    if {abs($y - [lindex $pin_y $index]) < abs($y - [lindex $pin_y $nearest])} {
      set nearest $index
    }
  }
  set group_net [lindex $group_nets $nearest]
  $iterm disconnect
  if {[[$inst getMaster] isBlock]} {
    lappend ::detached_macro_clocks [list $iterm [$group_net getName]]
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    $iterm connect [lindex $gate_nets $nearest]
    lset gate_counts $nearest [expr {[lindex $gate_counts $nearest] + 1}]
  } else {
    $iterm connect $group_net
    lset counts $nearest [expr {[lindex $counts $nearest] + 1}]
  }
}
utl::info FLW 961 "trunk at x [format %.2f $trunk_x] um from y [format %.2f $port_y] to [format %.2f $middle_y],\
  branches to [format %.2f $south_y] and [format %.2f $north_y], taps at [lmap y $pin_y {format %.2f $y}];\
  registers by group $counts, clock gates $gate_counts, [llength $::detached_macro_clocks] SRAM clock pins held back"

# The trunk, branches and legs keep the default wire rule. With a double
# width and spacing rule the detailed router left their M7 guides and ran
# them on M3 at the default width (be1f964's 6_final.def, and again on its
# global-routed database alone), and the rule's M4 jogs broke M4.W.3. Without
# it they follow the guides on M7.

# The tree builder works only below the taps, on the group nets, on pclk,
# and behind every clock gate, since a gated net left out gets no tree. The
# tree builder splits the names at spaces, so they go as one plain string.
# It repairs no clock nets, since that buffers the branches again.
set roots [concat [lmap net [concat $group_nets $gate_nets] {$net getName}] pclk]
foreach inst [instances_of_master ICG*] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend roots [[$iterm getNet] getName]
    }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -apply_ndr none \
  -buf_list $::env(CTS_BUF_LIST) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -clk_nets [join $roots]]

# The platform estimates clock wires at 51 ohm/um. The routed trunk and legs
# run on M5, but their extracted delays match M7's figures: on the routed top
# the top's registers averaged 412.3 ps at SS and 297.2 ps at FF extracted,
# 419.6 and 296.6 ps on M7's figures and 485.8 and 355.8 ps on M5's, so a
# tree balanced on M5's figures left them 20 to 28 ps ahead of the slices.
set_wire_rc -clock -layer M7
