source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/backend.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# the extracted parasitics at each corner, in the functional mode
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(TOP_SDC_FILE)

report_tns -max -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_vt_share

set report $::env(REPORTS_DIR)/6_final_timing.rpt
report_checks -path_delay max -scenes SS -digits 1 > $report
report_checks -path_delay min -scenes FF -digits 1 >> $report

# The top's tree to each slice pin and the mean of the top's own registers.
# The slices' registers follow their pins by the slice's own insertion.
set channel [open $report a]
foreach corner $::env(CORNERS) {
  foreach index {0 1 2 3} {
    set pin [get_pins u_slice$index/clk]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk $corner]
    puts $channel [format "%s u_slice%d/clk %.1f ps" $corner $index [expr {$arrival * 1e12}]]
  }
  puts $channel [format "%s top registers, mean %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
close $channel
foreach corner $::env(CORNERS) {
  report_clock_latency -scenes $corner -digits 1 >> $report
  report_clock_skew -setup -scenes $corner -digits 1 >> $report
  report_clock_skew -hold -scenes $corner -digits 1 >> $report
}

# The top's longest and shortest clock path at each corner, stage by stage:
# the arrival at each cell's input and its share of the path, from the clk
# pin to a register of the top or to a slice's clock pin.
proc clock_arrival_ps {iterm corner} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {[dict get $arrival clk $corner] * 1e12}]
}

proc clock_stages {iterm corner} {
  set stages {}
  for {set depth 0} {$depth < 48} {incr depth} {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set stages [linsert $stages 0 [list [$inst getName] [[$inst getMaster] getName] \
      [format "%.1f %.1f" [microns $x] [microns $y]] [clock_arrival_ps $iterm $corner]]]
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set iterm NULL
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set iterm $input
      }
    }
    if {$iterm eq "NULL"} {
      break
    }
  }
  return $stages
}

set channel [open $report a]
set block [ord::get_db_block]
foreach corner $::env(CORNERS) {
  set ends {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend ends [list [dict get $corners $corner] [sta::sta_to_db_pin $pin]]
  }
  set ends [lsort -real -index 0 $ends]
  foreach {label end} [list shortest [lindex $ends 0 1] longest [lindex $ends end 1]] {
    puts $channel "\n$corner $label clock path of the top's registers, to [[$end getInst] getName]"
    puts $channel [format "  %-52s %-26s %-16s %9s %8s" cell master "at (um)" "in (ps)" "stage"]
    set previous 0.0
    foreach stage [clock_stages $end $corner] {
      lassign $stage name master place arrival
      puts $channel [format "  %-52s %-26s %-16s %9.1f %8.1f" $name $master $place $arrival [expr {$arrival - $previous}]]
      set previous $arrival
    }
  }
  foreach index {0 1 2 3} {
    puts $channel "\n$corner clock path to u_slice$index/clk"
    set previous 0.0
    foreach stage [clock_stages [$block findITerm u_slice$index/clk] $corner] {
      lassign $stage name master place arrival
      puts $channel [format "  %-52s %-26s %-16s %9.1f %8.1f" $name $master $place $arrival [expr {$arrival - $previous}]]
      set previous $arrival
    }
  }
}
close $channel
