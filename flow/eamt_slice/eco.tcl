source $::env(FLOW_DIR)/lib.tcl
source [file join [file dirname [file normalize [info script]]] .. kit_libs.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {L R SL} {
  foreach group {AO OA SIMPLE INVBUF SEQ} {
    read_liberty [kit_nldm_lib $group $vt FF]
  }
}
foreach sram {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$sram.lib
}
read_db $::env(FINAL_DB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SLICE_SDC)
read_spef $::env(FINAL_SPEF)

proc slew_violators {} {
  set report [file join $::env(REPORTS_DIR) 6_eco_slew.rpt]
  report_check_types -max_slew -violators > $report
  set pins {}
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $channel
  return [lsort -unique $pins]
}

# At FF the library's 320 ps slew limit binds on a few loads of long nets.
# Their drivers move to the next faster threshold, which keeps the footprint
# and the routing, so only the GDS is written again.
set swapped 0
set done {}
foreach pin [slew_violators] {
  set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] 0]
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
  if {[dict exists $done [$inst getName]]} continue
  dict set done [$inst getName] 1
  set master [[$inst getMaster] getName]
  set faster [string map {_75t_R _75t_L _75t_L _75t_SL} $master]
  if {$faster eq $master || [[ord::get_db] findMaster $faster] eq "NULL"} {
    utl::warn FLW 931 "$pin: no faster twin of $master"
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $faster]
  utl::info FLW 930 "$pin: driver [$inst getName] $master to $faster"
  incr swapped
}

set remaining [slew_violators]
utl::info FLW 932 "$swapped drivers swapped, [llength $remaining] slew violations left at FF"

# Hold at FF can miss by a few ps after routing on paths from the input
# ports, whose registers the tree clocks after the mean arrival that the
# budgets count from. The gates on such a path move to the next slower
# threshold, one at a time from the register back, which again keeps the
# footprint and the routing. The slow corner's setup on these paths is far
# from binding. The margin covers the difference between this extraction
# and sign-off's, which read 5.5 ps less slack on one table-write input.
set hold_margin 8.0
set slowed 0
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $hold_margin]
  if {![llength $paths]} break
  foreach path $paths {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [catch {get_cells -of_objects $pin} cell]} continue
      lappend cells $cell
    }
    foreach cell [lreverse $cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[[$inst getMaster] isSequential]} continue
      set master [[$inst getMaster] getName]
      set slower [string map {_75t_L _75t_R _75t_SL _75t_L} $master]
      if {$slower eq $master || [[ord::get_db] findMaster $slower] eq "NULL"} continue
      $inst swapMaster [[ord::get_db] findMaster $slower]
      utl::info FLW 933 "[get_full_name [get_property $path endpoint]]: [$inst getName] $master to $slower"
      incr slowed
      incr swapped
      break
    }
  }
}
set hold_left [llength [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0]]
utl::info FLW 934 "$slowed gates slowed for hold, $hold_left hold violations left at FF"
if {$swapped} {
  write_db $::env(FINAL_DB)
  write_def [file rootname $::env(FINAL_DB)].def
  write_verilog [file rootname $::env(FINAL_DB)].v
}
