# Timing and abstract views of one level for the hand-off, one corner a
# session: with several corners loaded, a view gets the slow corner's clock to
# output, which hides hold at the level above. The SS session also writes the
# LEF abstract; with HANDOFF_MODE set, a session writes that mode's SDC alone.
#
# Environment: HANDOFF_LEVEL, HANDOFF_DB, HANDOFF_SPEF (the corner's SPEF),
# HANDOFF_SDC, HANDOFF_CORNER (SS, FF or TT), HANDOFF_OUT, HANDOFF_LIBS (more
# Liberty files, %CORNER% replaced), NUM_CORES.
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set_thread_count $::env(NUM_CORES)
file mkdir $out

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# the libraries that the flow and the slice's views read (the kit has a
# second, later SIMPLE library at FF, which the flow does not use)
foreach vt {L R SL} {
  foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $kit/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date
  }
}
foreach library $::env(HANDOFF_LIBS) {
  read_liberty [string map [list %CORNER% $corner] $library]
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The level's constraints with the tree built. For a timing view the inputs
# lose their driving cell, because write_timing_model would count that cell
# into every arc of the view (flow/eamt_slice/views.tcl); the delivered SDC
# keeps it.
proc mode_sdc {mode {for_view 1}} {
  set channel [open $::env(HANDOFF_SDC)]
  set constraints [read $channel]
  close $channel
  # An SDC that reads another beside it (the ECO revision's reads the base
  # revision's) has that file put in its place, since the copy written below
  # lies in another folder.
  set folder [file dirname $::env(HANDOFF_SDC)]
  while {[regexp {source \[file join \[file dirname \[info script\]\] ([^\]\s]+)\]} $constraints line name]} {
    set channel [open [file join $folder $name]]
    set included [read $channel]
    close $channel
    set at [string first $line $constraints]
    set constraints [string replace $constraints $at [expr {$at + [string length $line] - 1}] $included]
  }
  if {!$for_view} {
    set count 1
  } else {
    set count [regsub -all {\nset_driving_cell [^\n]*\[all_inputs\][^\n]*} $constraints {} constraints]
  }
  if {$count != 1} {
    error "handoff_views: expected one set_driving_cell on all inputs in $::env(HANDOFF_SDC), found $count"
  }
  set path $::env(HANDOFF_OUT)/view_$mode.sdc
  set channel [open $path w]
  puts $channel "set ::SIGNOFF_MODE $mode"
  puts -nonewline $channel $constraints
  close $channel
  return $path
}

set ::clock_tree_built 1
if {[info exists ::env(HANDOFF_MODE)]} {
  # one mode's constraints as read, written out plainly, in a session of its own
  set mode $::env(HANDOFF_MODE)
  read_sdc [mode_sdc $mode 0]
  write_sdc -no_timestamp $out/${level}_$mode.sdc
  utl::info FLW 991 "constraints of $level in $mode written to $out"
  exit
}

# the functional mode's timing model
read_sdc [mode_sdc func]
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
report_clock_latency -digits 1 > $out/clock_latency_$corner.txt
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
utl::info FLW 990 "views of $level at $corner written to $out"
