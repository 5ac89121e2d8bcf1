# Report, not a check: for each key input of the routed top, the delay at SS
# (max, the worse of rise and fall) from the port to the slice's pin, that is
# the port buffer and the channel wires that the port budgets allow 50 ps
# (Specification, Port budgets), with the master of the first cell behind the
# port: the port buffer, or a hold cell that the repair put ahead of it.
#
# Environment: PORT_DB (routed top), PORT_SPEF (its SS SPEF), PORT_SDC,
# PORT_SLICE_LIB (the slice's SS view), PORT_OUT (report file), NUM_CORES.
source [file join [file dirname [file normalize [info script]]] .. flow kit_libs.tcl]
set_thread_count $::env(NUM_CORES)
foreach vt {L R SL} {
  foreach group {AO OA SIMPLE INVBUF SEQ} {
    read_liberty [kit_nldm_lib $group $vt SS]
  }
}
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(PORT_SLICE_LIB)
read_db $::env(PORT_DB)
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)

set out [open $::env(PORT_OUT) w]
puts $out "# written by scripts/port_channel.tcl from $::env(PORT_DB) and $::env(PORT_SPEF)"
puts $out "port first_cell delay_ps slice_pin"
set count 0
foreach port [get_ports {key*_addr* key*_valid}] {
  set name [get_full_name $port]
  if {![regexp {^key(\d)_(.*)$} $name -> slice bit]} continue
  set target [get_pins u_slice$slice/key_$bit]
  if {![llength $target]} {
    error "no slice pin u_slice$slice/key_$bit for $name"
  }
  set worst ""
  foreach edge {rise fall} {
    set ends [find_timing_paths -${edge}_from $port -through $target -path_delay max -group_path_count 1]
    if {![llength $ends]} {
      error "no timed path from $name through its slice pin ($edge)"
    }
    set from ""
    set to ""
    foreach point [get_property [lindex $ends 0] points] {
      set pin [get_property $point pin]
      if {$from eq ""} {
        set from [get_property $point arrival]
      }
      if {[get_full_name $pin] eq [get_full_name $target]} {
        set to [get_property $point arrival]
      }
    }
    if {$to eq ""} {
      error "the path from $name does not pass its slice pin ($edge)"
    }
    set delay [expr {$to - $from}]
    if {$worst eq "" || $delay > $worst} {
      set worst $delay
    }
  }
  # the first cell behind the port
  set master ""
  foreach pin [get_pins -of_objects [get_nets $name]] {
    if {[get_property $pin direction] eq "input"} {
      set master [get_property [get_cells -of_objects $pin] ref_name]
    }
  }
  if {$master eq ""} {
    error "no cell behind $name"
  }
  puts $out [format "%s %s %.1f u_slice%s/key_%s" $name $master $worst $slice $bit]
  incr count
}
close $out
if {!$count} {
  error "no key port found"
}
puts "port_channel: $count key ports written to $::env(PORT_OUT)"
