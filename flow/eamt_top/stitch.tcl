source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/backend.tcl

proc stitch_chain {flops input output} {
  set flops [last_not_first_stage $flops]
  set previous [scan_input_net $input]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [qn_net $inst]
  }
  connect_scan_output $output $previous
  utl::info FLW 915 "chain $input to $output: [llength $flops] flops"
}

# flops by clock domain, one chain each
set domains {}
foreach inst [scan_flops] {
  dict lappend domains [clock_source $inst] $inst
}
if {[lsort [dict keys $domains]] ne {clk pclk}} {
  utl::error FLW 970 "scan flops on clocks [dict keys $domains], expected clk and pclk"
}

# The clk flops by band of the column (a band runs from the channel below a
# slice to the next channel), side and level, and those of the strip. Chains
# stay within a band or the strip: an earlier order by height ran back and
# forth between the stage fences of different channels, and those hundreds
# of chain nets crossing the slices overflowed the channels' west ends in
# global routing.
set slice_bottoms {}
foreach slice [instances_of_master eamt_slice] {
  lappend slice_bottoms [microns [[$slice getBBox] yMin]]
}
set slice_bottoms [lsort -real $slice_bottoms]
lassign [die_box] die_x1 die_y1 die_x2
set middle_x [expr {($die_x1 + $die_x2) / 2}]
set strip {}
set bands [lrepeat [llength $slice_bottoms] {west_low {} west_high {} east_low {} east_high {}}]
foreach inst [dict get $domains clk] {
  lassign [inst_center $inst] x y
  set band -1
  foreach bottom $slice_bottoms {
    if {$y >= $bottom - $::env(SLICE_CHANNEL)} {
      incr band
    }
  }
  if {$band < 0} {
    lappend strip [list $x $y $inst]
    continue
  }
  set side [expr {$x < $middle_x ? "west" : "east"}]
  set level [expr {$y < [lindex $slice_bottoms $band] ? "low" : "high"}]
  set parts [lindex $bands $band]
  dict lappend parts ${side}_$level [list $x $y $inst]
  lset bands $band $parts
}

# The longest chain sets the shift time, and be1f964's one clk chain of the
# top held 2,333 flops against 1,609 in each slice chain. The top's flops are
# therefore shared out behind the slice chains, between each slice's scan_out
# pin and its port, so that the slice pins keep their inputs from the ports
# and only chain outputs are rewired. Each slice's four chains take the flops
# beside that slice, and u_slice0's also take the strip's northern gates,
# until they are as long as the top's own chain.
set slice_chain $::env(SLICE_CHAIN_FLOPS)
if {![string is integer -strict $slice_chain] || $slice_chain <= 0} {
  utl::error FLW 975 "no scan flops counted in the slice's netlist (SLICE_CHAIN_FLOPS '$slice_chain')"
}

proc column_flops {parts} {
  set found {}
  dict for {part items} $parts {
    lappend found {*}[lmap item $items {lindex $item 2}]
  }
  return $found
}

# the net that a slice's scan_out pin drives towards the port
proc slice_output_net {port} {
  set net [port_net $port]
  set driver [driver_iterm $net]
  if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
    set net [[lindex [input_iterms [$driver getInst]] 0] getNet]
    set driver [driver_iterm $net]
  }
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} {
    utl::error FLW 972 "$port is not driven by a slice's scan_out pin"
  }
  return $net
}

proc stitch_behind_slice {flops port} {
  set flops [last_not_first_stage $flops]
  set previous [slice_output_net $port]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [qn_net $inst]
  }
  connect_scan_output $port $previous
  utl::info FLW 973 "$port: [llength $flops] flops of the top behind the slice's chain"
}

# the clock gate that drives a flop's clock pin, or none
proc clock_gate {inst} {
  set driver [driver_iterm [[$inst findITerm CLK] getNet]]
  if {$driver eq "NULL"} {
    return ""
  }
  return [[$driver getInst] getName]
}

# Orders flops so that those of one clock gate follow each other: a shift
# link then joins two registers of one branch of the tree, except where the
# chain passes to the next gate. The tree is balanced at SS, and at FF the
# branches part by 10 to 17 ps, which cost a hold buffer on most links
# between branches. Gates go in rows of 10 um from north to south,
# alternately west and east first, and each gate's flops run east along
# their lower half and back west along their upper half.
proc order_by_clock {flops} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [clock_gate $inst] $inst
  }
  set rows {}
  dict for {gate members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [inst_center $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    dict lappend rows [expr {int(floor($y / 10.0))}] [list $x $y $members]
  }
  set ordered {}
  set order -increasing
  foreach row [lsort -integer -decreasing [dict keys $rows]] {
    foreach group [lsort -real $order -index 0 [dict get $rows $row]] {
      lappend ordered {*}[lindex [order_chains [lindex $group 2] 1] 0]
    }
    set order [expr {$order eq "-increasing" ? "-decreasing" : "-increasing"}]
  }
  return $ordered
}

# consecutive pieces of a list, of the sizes given
proc cut {items sizes} {
  set pieces {}
  set start 0
  foreach size $sizes {
    lappend pieces [lrange $items $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $pieces
}

# u_slice1 to u_slice3: the flops of their bands, in four equal parts
for {set band 1} {$band < [llength $bands]} {incr band} {
  set flops [order_by_clock [column_flops [lindex $bands $band]]]
  set total [llength $flops]
  set sizes [lmap chain {0 1 2 3} {expr {($chain + 1) * $total / 4 - $chain * $total / 4}}]
  foreach flops [cut $flops $sizes] chain {0 1 2 3} {
    stitch_behind_slice $flops "scan_out\[[expr {4 * $band + $chain}]\]"
  }
}

# u_slice0 and the top's own chain: band 0 and the strip from the north, the
# first parts to u_slice0's chains, so that those and the top's chain come
# out equal
set flops [order_by_clock [concat [column_flops [lindex $bands 0]] [lmap item $strip {lindex $item 2}]]]
set total [llength $flops]
set extra [expr {max(0, ($total - $slice_chain) / 5)}]
set pieces [cut $flops [list $extra $extra $extra $extra [expr {$total - 4 * $extra}]]]
for {set chain 0} {$chain < 4} {incr chain} {
  stitch_behind_slice [lindex $pieces $chain] "scan_out\[$chain\]"
}
stitch_chain [lindex $pieces 4] {scan_in[16]} {scan_out[16]}
set index 0
foreach parts $bands {
  set counts [dict map {part items} $parts {llength $items}]
  utl::info FLW 971 "band $index of the column, clk flops: $counts"
  incr index
}

# the pclk flops all lie in the strip
stitch_chain [order_by_clock [dict get $domains pclk]] {scan_in[17]} {scan_out[17]}

utl::info FLW 917 "[remove_idle_ties] idle tie cells removed"

# The pclk chain ends on a flop that also feeds logic, and the port, tied
# low in the netlist, had no buffer from the placer (be1f964's sign-off).
utl::info FLW 974 "[buffer_bare_outputs BUFx4_ASAP7_75t_L] scan outputs given a buffer of their own"
estimate_parasitics -placement
