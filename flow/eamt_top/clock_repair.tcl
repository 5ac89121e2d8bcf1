source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/backend.tcl
# the arrival measure that the SDC uses for port budgets
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]

attach_macro_clocks
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(LEVEL_DIR)/clock_cells.tcl
fixed_spans

# The tree builder leaves some leaf nets of the group taps 60 to 180 um long,
# because their registers lie in the channels and at both slice edges: 140
# to 280 ps of clock slew at SS. Every sink farther than 40 um from its
# driver gets a buffer beside it, shared with the far sinks within 20 um.
set leaf_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![regexp {^clknet_} [$net getName]] || [net_driver $net] eq "NULL"} continue
  lassign [iterm_center [net_driver $net]] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [iterm_center $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > [dbu 40.0]} {
      lappend far [list $x $y $iterm]
    }
  }
  while {[llength $far]} {
    lassign [lindex $far 0] seed_x seed_y
    set near {}
    set rest {}
    foreach item $far {
      lassign $item x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= [dbu 20.0]} {
        lappend near $item
      } else {
        lappend rest $item
      }
    }
    set far $rest
    set x [microns [expr {[tcl::mathop::+ {*}[lmap item $near {lindex $item 0}]] / [llength $near]}]]
    set y [microns [expr {[tcl::mathop::+ {*}[lmap item $near {lindex $item 1}]] / [llength $near]}]]
    set pins [lmap item $near {get_pins [[[lindex $item 2] getInst] getName]/[[[lindex $item 2] getMTerm] getName]}]
    set name clkbuf_leaf_$leaf_buffers
    insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -load_pins $pins -location [list $x $y] \
      -buffer_name $name -net_name $name
    place_clock_cell [[net_driver [[lindex $near 0 2] getNet]] getInst] $x $y
    incr leaf_buffers
  }
}
utl::info FLW 965 "$leaf_buffers buffers beside far sinks of leaf nets"
estimate_parasitics -placement

# The tap net, clk_group_N or clk_gates_N, that a register's clock passes,
# the nearest clock gate on the way, if any, and the register's leaf driver.
proc clock_path {iterm} {
  set gate ""
  set leaf ""
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list none $gate $leaf]
    }
    if {[regexp {^clk_(group|gates)_[0-9]$} [$net getName]]} {
      return [list [$net getName] $gate $leaf]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list none $gate $leaf]
    }
    set inst [$driver getInst]
    if {$leaf eq ""} {
      set leaf [$inst getName]
    }
    if {$gate eq "" && [string match ICG* [[$inst getMaster] getName]]} {
      set gate [$inst getName]
    }
    set iterm NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set iterm $input
      }
    }
    if {$iterm eq "NULL"} {
      return [list none $gate $leaf]
    }
  }
  return [list none $gate $leaf]
}

# A clock's registers in ps, by tap net, by clock gate and by leaf driver:
# {tap_net {corner {mean min max count}}}, {gate {tap_net {corner ...}}} and
# {leaf {tap_net {corner ...}}}. A leaf is the buffer that drives registers,
# and the staging SRAMs count as the leaves of their own clock buffers.
proc register_arrivals {{clock clk}} {
  set by_tap {}
  set by_gate {}
  set by_leaf {}
  set gate_taps {}
  set leaf_taps {}
  set ends {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    lappend ends [sta::sta_to_db_pin $pin] $corners
  }
  foreach iterm [macro_clock_iterms] {
    if {[[[$iterm getInst] getMaster] getName] eq "eamt_slice"} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $arrival $clock]} {
      lappend ends $iterm [dict get $arrival $clock]
    }
  }
  foreach {iterm corners} $ends {
    lassign [clock_path $iterm] tap gate leaf
    dict for {corner time} $corners {
      set time [expr {$time * 1e12}]
      dict lappend by_tap $tap $corner $time
      if {$gate ne ""} {
        dict set gate_taps $gate $tap
        dict lappend by_gate $gate $corner $time
      }
      if {$leaf ne "" && $leaf ne $gate && ![string match clk_tap_* $leaf]} {
        dict set leaf_taps $leaf $tap
        dict lappend by_leaf $leaf $corner $time
      }
    }
  }
  set taps [dict map {tap pairs} $by_tap {corner_figures $pairs}]
  set gates [dict map {gate pairs} $by_gate {list [dict get $gate_taps $gate] [corner_figures $pairs]}]
  set leaves [dict map {leaf pairs} $by_leaf {list [dict get $leaf_taps $leaf] [corner_figures $pairs]}]
  return [list $taps $gates $leaves]
}

proc corner_figures {pairs} {
  set found {}
  foreach corner {SS FF} {
    set values {}
    foreach {name value} $pairs {
      if {$name eq $corner} {
        lappend values $value
      }
    }
    dict set found $corner [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
  }
  return $found
}

# The slice's registers follow its clock pin by the slice's own insertion,
# midway between the shortest and the longest clock path of its view at the
# corner. That midpoint is the target of the top's registers, which keeps the
# skew through the hierarchy least.
proc slice_insertion {corner} {
  set channel [open $::env(SLICE_VIEWS)/eamt_slice_$corner.lib]
  set text [read $channel]
  close $channel
  set values {}
  foreach kind {min max} {
    set pattern [format {pin\("clk"\).*?timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 966 "no ${kind}_clock_tree_path on clk in the slice view at $corner"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}
foreach corner {SS FF} {
  set ::slice_insertion($corner) [slice_insertion $corner]
}
utl::info FLW 967 "slice insertion from its views: SS [format %.1f $::slice_insertion(SS)] ps,\
  FF [format %.1f $::slice_insertion(FF)] ps"

# {corner ps} at a slice's clock pin, plus the slice's own insertion
proc slice_register_arrival {index} {
  sta::worst_slack_cmd max
  set pin [get_pins u_slice$index/clk]
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk]
  set found {}
  foreach corner {SS FF} {
    dict set found $corner [expr {[dict get $arrival $corner] * 1e12 + $::slice_insertion($corner)}]
  }
  return $found
}

# The staging SRAMs take 50 ps of hold at every corner, against about 30 ps
# from a register's clock to its output at FF, so their clock comes
# SRAM_CLOCK_ADVANCE ahead of the registers'. Their read data, 218 ps after
# their clock, gains as much. At the registers' clock, their data and address
# inputs took a hold buffer each (runs/top_backend.rst).
proc member_target {member target} {
  if {[string match clkbuf_macro_* $member]} {
    return [expr {$target - $::env(SRAM_CLOCK_ADVANCE)}]
  }
  return $target
}

# the latest arrival at SS among a tap's clock gates or leaves, against a
# target for the registers
proc latest_member {members tap_net target} {
  set latest -1e9
  dict for {member entry} $members {
    lassign $entry tap figures
    if {$tap eq $tap_net} {
      set late [expr {[lindex [dict get $figures SS] 0] - [member_target $member $target] + $target}]
      set latest [expr {max($latest, $late)}]
    }
  }
  return $latest
}

# the clock cells that a clock cell's output drives, and its other loads
proc clock_loads {inst} {
  set cells {}
  set others {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} continue
      if {[regexp {^(BUF|INV|ICG)} [[[$load getInst] getMaster] getName]]} {
        lappend cells $load
      } else {
        lappend others $load
      }
    }
  }
  return [list $cells $others]
}

# delay cells ahead of input pins, placed beside them
proc add_delay_cells {iterms count prefix} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [iterm_center $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [microns [expr {$sum_x / [llength $iterms]}]]
  set y [microns [expr {$sum_y / [llength $iterms]}]]
  set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  for {set cell 0} {$cell < $count} {incr cell} {
    set name ${prefix}_$::delay_serial
    incr ::delay_serial
    insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins $pins \
      -location [list $x $y] -buffer_name $name -net_name $name
    place_clock_cell [[net_driver [[lindex $iterms 0] getNet]] getInst] $x $y
  }
}

# Delays an early gate or leaf by whole cells. A leaf that drives other clock
# cells as well is delayed at its register loads alone.
proc delay_member {member early step prefix} {
  set count [expr {int($early / $step + 0.5)}]
  if {$count <= 0} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $member]
  lassign [clock_loads $inst] cells others
  if {[llength $cells] && ![string match ICG* [[$inst getMaster] getName]]} {
    add_delay_cells $others $count $prefix
  } else {
    add_delay_cells [list [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]] \
      $count $prefix
  }
  return $count
}

# Each tap net is delayed before its tap buffer until its latest clock gate
# or leaf at SS meets the slices' registers, because the slice's tree is
# deeper than the top's. The earlier gates and leaves are delayed one by one
# below. The delay is in cells of the slice tree's threshold, so it follows
# that tree at FF.
set ::delay_serial 0
set delays {}
set steps {}
for {set index 0} {$index < 4} {incr index} {
  foreach kind {group gates} {
    set tap clk_tap_${kind}_$index
    set tap_net clk_${kind}_$index
    lassign [register_arrivals] taps gates leaves
    if {![dict exists $taps $tap_net]} {
      continue
    }
    dict set delays $tap_net 0
    set step 20.0
    while {1} {
      set target [dict get [slice_register_arrival $index] SS]
      set arrival [latest_member [expr {$kind eq "group" ? $leaves : $gates}] $tap_net $target]
      set early [expr {$target - $arrival}]
      if {[info exists added]} {
        set step [expr {max(5.0, ($previous - $early) / $added)}]
        unset added
      }
      if {$early < $step / 2} {
        break
      }
      if {[dict get $delays $tap_net] >= 24} {
        utl::warn FLW 962 "$tap_net still [format %.1f $early] ps early after 24 delay cells"
        break
      }
      set added [expr {max(1, int($early / $step))}]
      add_delay_cells [list [[ord::get_db_block] findITerm $tap/A]] $added clk_delay_${kind}_$index
      dict incr delays $tap_net $added
      set previous $early
      estimate_parasitics -placement
      lassign [register_arrivals] taps gates leaves
    }
    dict set steps $tap_net $step
  }
}
set step [lindex [lsort -real [dict values $steps]] [expr {[dict size $steps] / 2}]]

# Gates, and then leaves, differ by their place on their tap's tree and by
# their fanout, so each early one is delayed ahead of its clock input, in two
# rounds of whole cells. be1f964 balanced only the mean of each group tap,
# and the stage registers of u_slice3's group spread from 536 to 658 ps at
# SS: its setup and hold misses at sign-off started and ended there.
set member_delays {gates 0 leaves 0}
foreach kind {gates gates leaves leaves} {
  lassign [register_arrivals] taps gates leaves
  dict for {member entry} [expr {$kind eq "gates" ? $gates : $leaves}] {
    lassign $entry tap_net figures
    if {![regexp {^clk_(group|gates)_([0-9])$} $tap_net -> - index]} continue
    set target [member_target $member [dict get [slice_register_arrival $index] SS]]
    set early [expr {$target - [lindex [dict get $figures SS] 0]}]
    dict incr member_delays $kind [delay_member $member $early [dict get $steps $tap_net] clk_delay_$kind]
  }
  estimate_parasitics -placement
}

# The APB clock's gated registers came about 100 ps after its others, which
# cost a hold buffer on most of their inputs (runs/top_backend.rst). Its
# gates and leaves meet the latest of them.
set pclk_delays 0
foreach kind {gates gates leaves leaves} {
  lassign [register_arrivals pclk] taps gates leaves
  set members [expr {$kind eq "gates" ? $gates : $leaves}]
  set latest -1e9
  dict for {member entry} $members {
    set latest [expr {max($latest, [lindex [dict get [lindex $entry 1] SS] 0])}]
  }
  dict for {member entry} $members {
    set early [expr {$latest - [lindex [dict get [lindex $entry 1] SS] 0]}]
    incr pclk_delays [delay_member $member $early $step pclk_delay_$kind]
  }
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

# insertion and balance at both corners
lassign [register_arrivals] taps gates leaves
set report [open $::env(REPORTS_DIR)/4_clock_balance.rpt w]
puts $report [format "clock balance after the tree, placement parasitics, slice insertion from its views SS %.1f ps FF %.1f ps" \
  $::slice_insertion(SS) $::slice_insertion(FF)]
puts $report [format "%-12s %8s %8s %14s %8s %8s %14s" item SS_pin SS_regs "SS_regs min-max" FF_pin FF_regs "FF_regs min-max"]
for {set index 0} {$index < 4} {incr index} {
  set pin [dict get [::clock_arrival::at_vertex [lindex [[get_pins u_slice$index/clk] vertices] 0] rise 1] clk]
  set registers [slice_register_arrival $index]
  puts $report [format "%-12s %8.1f %8.1f %14s %8.1f %8.1f %14s" u_slice$index \
    [expr {[dict get $pin SS] * 1e12}] [dict get $registers SS] "" \
    [expr {[dict get $pin FF] * 1e12}] [dict get $registers FF] ""]
}
dict for {tap_net count} $delays {
  lassign [dict get $taps $tap_net SS] ss_mean ss_min ss_max registers
  lassign [dict get $taps $tap_net FF] ff_mean ff_min ff_max
  puts $report [format "%-12s %8s %8.1f %14s %8s %8.1f %14s  %d registers, %d delay cells at the tap" $tap_net "" \
    $ss_mean [format "%.1f-%.1f" $ss_min $ss_max] "" $ff_mean [format "%.1f-%.1f" $ff_min $ff_max] \
    $registers $count]
}
foreach kind {gates leaves} members [list $gates $leaves] {
  set means {}
  dict for {member entry} $members {
    lappend means [lindex [dict get [lindex $entry 1] SS] 0]
  }
  puts $report [format "%d %s, their registers' means at SS %.1f to %.1f ps, %d delay cells ahead of them" \
    [dict size $members] [expr {$kind eq "gates" ? "clock gates" : "leaves"}] \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [dict get $member_delays $kind]]
}
if {[dict exists $taps none]} {
  puts $report "clk registers outside the tap nets: [lindex [dict get $taps none SS] 3]"
}
lassign [register_arrivals pclk] taps
lassign [dict get $taps none SS] ss_mean ss_min ss_max registers
lassign [dict get $taps none FF] ff_mean ff_min ff_max
puts $report [format "pclk: %d registers, SS %.1f to %.1f ps, FF %.1f to %.1f ps, %d delay cells" \
  $registers $ss_min $ss_max $ff_min $ff_max $pclk_delays]
close $report

# port budgets count from the registers' mean arrival once the tree is built
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)

# The flow's own mode leaves scan_en and test_mode free, so that the chains
# get hold repair, and times them as key inputs. Both sign-off modes hold
# them constant by case analysis, so no path from them is repaired here.
set_false_path -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement

foreach scene {SS FF} {
  report_clock_latency -scenes $scene -digits 1
  report_clock_skew -setup -scenes $scene -digits 1
  report_clock_skew -hold -scenes $scene -digits 1
}

# The scan chains run between registers of different gated branches, and
# their hold repair needs more buffers than the stock cap of 20% allows.
repair_timing_helper -max_buffer_percent 60
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_vt_share
