source [file join [file dirname [file normalize [info script]]] .. kit_libs.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set views $::env(SLICE_VIEWS)
set_thread_count $::env(NUM_CORES)

# One corner a session: with several loaded, every view gets the slow
# corner's clock to output, which hides hold at the top.
foreach vt {L R SL} {
  foreach group {AO OA SIMPLE INVBUF SEQ} {
    read_liberty [kit_nldm_lib $group $vt ${corner}]
  }
}
foreach sram {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$sram.lib
}
read_db $::env(SLICE_DB)
read_spef $::env(SLICE_SPEF)

# The slice's own constraints with the clock tree built and the test controls
# left free, so the view has the scan arcs too. The inputs lose their driving
# cell, because write_timing_model counts that cell into every arc of the
# view: on the clock port it would delay every arc, and on the data inputs
# it took 4.6 ps off key_addr[7]'s hold constraint at FF (131.4 against 136.0 ps
# without it), which the top then counts a second time behind its own
# driver.
set channel [open $::env(SLICE_SDC)]
set constraints [read $channel]
close $channel
set count [regsub -all {\nset_driving_cell [^\n]*\[all_inputs\][^\n]*} $constraints {} constraints]
if {$count != 1} {
  error "expected one set_driving_cell on all inputs in $::env(SLICE_SDC), found $count"
}
set view_sdc $views/eamt_slice_views.sdc
set channel [open $view_sdc w]
puts -nonewline $channel $constraints
close $channel
set ::clock_tree_built 1
read_sdc $view_sdc

set view_lib $views/eamt_slice_$corner.lib
write_timing_model -library_name eamt_slice_$corner -cell_name eamt_slice $view_lib
report_clock_latency -digits 1 > $views/clock_latency_$corner.txt
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/eamt_slice.lef
}

# derated input constraints
# write_timing_model sets every derate aside while it times the slice, so its
# setup and hold constraints leave out the slice's OCV (the 5% and the SRAMs'
# 10%), and the top derates no check arc. Each input is therefore timed again
# with the SDC's derates, from an arrival at 0 ps on the ideal clock edge and
# with no uncertainty, and its worst margin replaces the model's. The delay
# arcs keep the model's values, because the top applies the same cell derate
# to them.
set_clock_uncertainty 0 [get_clocks clk]
set_false_path -to [all_outputs]
set period [get_property [get_clocks clk] period]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set margins {}
foreach port [all_inputs -no_clocks] {
  foreach edge {rise fall} {
    foreach {check delay} {hold min setup max} {
      set ends [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1]
      if {![llength $ends]} continue
      set slack [get_property [lindex $ends 0] slack]
      set margin [expr {$check eq "hold" ? -$slack : $period - $slack}]
      dict set margins [get_full_name $port] $check $edge $margin
    }
  }
}

# The model's value is the same margin without derates, so a derated margin
# below it means the two analyses disagree, and a check arc without a timed
# path means an input was missed.
set channel [open $view_lib]
set lines [split [read -nonewline $channel] \n]
close $channel
set pin ""
set check ""
set edge ""
set tables 0
set rewritten 0
set added {}
set result {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    set check [expr {$type in {setup_rising hold_rising} ? [lindex [split $type _] 0] : ""}]
  } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
    incr tables
  } elseif {$check ne "" && [regexp {^(\s*values\(")([-+0-9.eE]+)("\);\s*)$} $line -> head value tail]} {
    if {![dict exists $margins $pin $check $edge]} {
      error "no timed $check path from $pin ($edge) for the check arc in $view_lib"
    }
    set margin [dict get $margins $pin $check $edge]
    if {$margin < $value - 0.01} {
      error [format "derated %s margin of %s (%s) %.2f ps is below the model's %.2f ps" $check $pin $edge $margin $value]
    }
    lappend added [expr {$margin - $value}]
    set line "$head[format %.5f $margin]$tail"
    incr rewritten
  }
  lappend result $line
}
if {!$rewritten || $rewritten != $tables} {
  error "$rewritten of $tables setup and hold tables in $view_lib rewritten"
}
set channel [open $view_lib w]
puts $channel [join $result \n]
close $channel
puts [format "derated %d check arcs of %s: %.1f to %.1f ps added" $rewritten $view_lib \
  [tcl::mathfunc::min {*}$added] [tcl::mathfunc::max {*}$added]]
