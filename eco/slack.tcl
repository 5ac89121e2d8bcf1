source [file join [file dirname [info script]] common.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7
set corners {SS FF}
set_thread_count $::env(NUM_CORES)

# one level's routed database with its extracted parasitics at SS and FF
if {$::env(ECO_LEVEL) eq "eamt_top"} {
  read_corner_libraries $corners [list $platform/lib/NLDM/fakeram_256x64.lib \
    $::env(ECO_SLICE_VIEWS)/eamt_slice_%CORNER%.lib]
} else {
  read_corner_libraries $corners [list $platform/lib/NLDM/fakeram_256x64.lib \
    $platform/lib/NLDM/fakeram7_256x32.lib $platform/lib/NLDM/fakeram_256x128.lib]
}
read_db $::env(ECO_DB)
read_functional_sdc $::env(ECO_SDC)
foreach corner $corners {
  read_spef -corner $corner [string map [list %CORNER% $corner] $::env(ECO_SPEF)]
}

set channel [open $::env(ECO_REPORT) w]
puts $channel [join [slack_lines $::env(ECO_LEVEL) $::env(ECO_STAGE)] \n]
close $channel
report_checks -path_delay max -to [all_outputs] -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap} -digits 1 >> $::env(ECO_REPORT)
