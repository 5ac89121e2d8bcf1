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
# driver. The view holds no derate either: written with every derate at 1.0
# the FF view's constraints equal the derated ones, so the slice's 5% OCV is
# not in them, and the top closes its key inputs with a margin for that.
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

write_timing_model -library_name eamt_slice_$corner -cell_name eamt_slice $views/eamt_slice_$corner.lib
report_clock_latency -digits 1 > $views/clock_latency_$corner.txt
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/eamt_slice.lef
}
