# one corner of the flat timing run in sta; scripts/flat_timing.sh gives the
# inputs and limits through the environment and reads the FLAT lines
set corner $::env(FLAT_CORNER)
set work $::env(FLAT_WORK)
set insertion_limit $::env(FLAT_INSERTION_PS)
set skew_limit $::env(FLAT_SKEW_PS)
set misses 0

proc figure {name value} {
  puts "FLAT figure $name $value"
}

proc miss {text} {
  incr ::misses
  puts "FLAT miss $text"
}

# libraries of the corner, as sign-off loads them; the SRAMs have a typical view only
suppress_msg 1212
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $kit/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date
  }
}
foreach ram {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  read_liberty $kit/$ram.lib
}

# both levels' netlists, linked through the four slice instances
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design eamt_top
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
foreach slice $slices {
  set cell [get_cells -quiet $slice]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "eamt_slice" || ![get_property $cell is_hierarchical]} {
    miss "$slice is not a linked instance of eamt_slice"
  }
}
set other [get_cells -quiet -filter "ref_name == eamt_slice" *]
if {[llength $other] != 4} {
  miss "[llength $other] instances of eamt_slice, not 4"
}

# the top's parasitics go first: each slice's port nets then join the top
# net that owns them, which a later read of the top would replace
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# every driver with a load is annotated in full
set annotation $work/annotation.txt
report_parasitic_annotation -report_unannotated > $annotation
set handle [open $annotation]
set lines [split [read $handle] \n]
close $handle
set unannotated 0
set partial 0
set section ""
foreach line $lines {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section whole
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
  } elseif {[regexp {^ (\S.*)$} $line -> name]} {
    set name [string trim $name]
    if {$section eq "partial"} {
      incr partial
      if {$partial <= 5} {
        puts "partially annotated: $name"
      }
      continue
    }
    if {[catch {sta::get_port_pin_error driver $name} driver]} {
      miss "the annotation report names $name, which the netlist does not hold"
      continue
    }
    set loads 0
    set connected [$driver connected_pin_iterator]
    while {[$connected has_next]} {
      set pin [$connected next]
      if {[$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
        incr loads
      }
    }
    $connected finish
    if {$loads} {
      incr unannotated
      if {$unannotated <= 5} {
        puts "not annotated: $name"
      }
    }
  } elseif {[string trim $line] ne "" && ![regexp {^  \S} $line]} {
    miss "unread line in the annotation report: $line"
  }
}
if {$section ne "partial"} {
  miss "the annotation report has no count of partly annotated drivers"
}
figure unannotated_drivers $unannotated
figure partly_annotated_drivers $partial
if {$unannotated || $partial} {
  miss "$unannotated loaded drivers without parasitics and $partial with some loads missing"
}

# constraints of the functional mode with the clock tree built
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
source $::env(FLAT_SDC)
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# slack
set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
foreach {name value} [list setup_wns_ps $setup hold_wns_ps $hold setup_tns_ps $tns] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    miss "$name reads '$value', so no path is timed"
    figure $name unread
  } else {
    figure $name [format %.1f $value]
  }
}
if {[string is double -strict $setup] && $setup < 0} {
  miss [format "setup slack %.1f ps" $setup]
}
if {[string is double -strict $hold] && $hold < 0} {
  miss [format "hold slack %.1f ps" $hold]
}
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 > $work/setup.rpt
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1 > $work/hold.rpt

# insertion is taken midway between the early and the late arrival, so the
# equal 5% derates cancel and it compares with sign-off's clock figures
set clock [get_clocks clk]
set period [get_property $clock period]
set sinks {}
set sink_edges {}
set lost {}
foreach {option edge offset} [list -rise_clock rise 0.0 -fall_clock fall [expr {$period / 2.0}]] {
  foreach pin [all_registers $option $clock -clock_pins] {
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      lappend lost [get_full_name $pin]
      continue
    }
    dict set sinks [get_full_name $pin] [expr {($early + $late) / 2.0 - $offset}]
    dict set sink_edges [get_full_name $pin] $edge
  }
}
if {[llength $lost]} {
  miss "[llength $lost] clk register pins without an arrival, such as [lindex $lost 0]"
}
set registers [all_registers -clock_pins]
set unclocked [expr {[llength $registers] - [dict size $sinks] - [llength $lost] \
  - [llength [all_registers -clock [get_clocks pclk] -clock_pins]]}]
if {$unclocked != 0} {
  miss "$unclocked register clock pins have neither clk nor pclk"
}
if {![dict size $sinks]} {
  miss "clk reaches no register"
  puts "FLAT FAIL $corner: $misses misses"
  exit
}

proc spread {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

set groups {}
dict for {pin latency} $sinks {
  set group top
  regexp {^(u_slice[0-3])/} $pin -> group
  dict lappend groups $group $latency
}
foreach group [concat top $slices] {
  if {![dict exists $groups $group]} {
    miss "no clk register in $group"
    continue
  }
  lassign [spread [dict get $groups $group]] count low mean high
  puts [format "FLAT group %s %d registers, insertion %.1f to %.1f ps, mean %.1f" $group $count $low $high $mean]
}

lassign [spread [dict values $sinks]] count low mean high
figure registers $count
figure insertion_max_ps [format %.1f $high]
figure insertion_mean_ps [format %.1f $mean]
figure skew_ps [format %.1f [expr {$high - $low}]]
if {$high > $insertion_limit} {
  miss [format "insertion %.1f ps over %s ps" $high $insertion_limit]
}
if {$high - $low > $skew_limit} {
  miss [format "skew %.1f ps over %s ps" [expr {$high - $low}] $skew_limit]
}
set worst [lindex [lsort -real -stride 2 -index 1 $sinks] end-1]
set best [lindex [lsort -real -stride 2 -index 1 $sinks] 0]
puts "FLAT latest $worst, earliest $best"

# between slices: the arrival at each slice's clock pin, and each slice's mean
set pins {}
set means {}
foreach slice $slices {
  set inside {}
  set connected [[sta::get_port_pin_error pin $slice/clk] connected_pin_iterator]
  while {[$connected has_next]} {
    set load [$connected next]
    if {[$load is_load] && [$load is_leaf] && [string match $slice/* [get_full_name $load]]} {
      lappend inside [expr {([get_property $load arrival_min_rise] + [get_property $load arrival_max_rise]) / 2.0}]
    }
  }
  $connected finish
  if {![llength $inside]} {
    miss "no load of $slice/clk inside the slice"
    continue
  }
  lassign [spread $inside] count low
  lappend pins $low
  figure clock_pin_${slice}_ps [format %.1f $low]
  if {[dict exists $groups $slice]} {
    lappend means [lindex [spread [dict get $groups $slice]] 2]
  }
}
if {[llength $pins] == 4} {
  lassign [spread $pins] count low mean high
  figure slice_pin_skew_ps [format %.1f [expr {$high - $low}]]
}
if {[llength $means] == 4} {
  lassign [spread $means] count low mean high
  figure slice_mean_skew_ps [format %.1f [expr {$high - $low}]]
}

# clock paths stage by stage

proc leaf_loads {driver} {
  set loads {}
  set connected [$driver connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {[$pin is_load] && [$pin is_leaf]} {
      lappend loads $pin
    }
  }
  $connected finish
  return $loads
}

# The tree is walked forward from the clk port and stops at register clock
# pins. An inverting stage flips the edge that the pins below it see.
set register_pins {}
foreach pin $registers {
  dict set register_pins [get_full_name $pin] 1
}
set source [sta::get_port_pin_error clock clk]
set network [dict create clk $source]
set parent {}
set inverted [dict create clk 0]
set fanout {}
set front [list $source]
while {[llength $front]} {
  set next {}
  foreach driver $front {
    set driver_name [get_full_name $driver]
    set loads [leaf_loads $driver]
    dict set fanout $driver_name [llength $loads]
    foreach load $loads {
      set name [get_full_name $load]
      if {[dict exists $network $name]} continue
      dict set network $name $load
      dict set parent $name $driver_name
      dict set inverted $name [dict get $inverted $driver_name]
      if {[dict exists $register_pins $name]} continue
      foreach output [get_pins -quiet -of_objects [$load instance] -filter "direction == output"] {
        set edges [get_timing_edges -from $load -to $output]
        if {![llength $edges]} continue
        set output_name [get_full_name $output]
        dict set network $output_name $output
        dict set parent $output_name $name
        set flip [expr {[get_property [lindex $edges 0] sense] eq "negative_unate"}]
        dict set inverted $output_name [expr {[dict get $inverted $name] ^ $flip}]
        lappend next $output
      }
    }
  }
  set front $next
}
set unreached {}
foreach name [dict keys $sinks] {
  if {![dict exists $parent $name]} {
    lappend unreached $name
  }
}
if {[llength $unreached]} {
  miss "[llength $unreached] clk register pins not reached from the clk port, such as [lindex $unreached 0]"
}

# mid arrival and late slew at a pin, for the clock edge that a sink takes
proc pin_timing {name edge} {
  if {[info exists ::pin_timings($name,$edge)]} {
    return $::pin_timings($name,$edge)
  }
  set fall [expr {($edge eq "fall") ^ [dict get $::inverted $name]}]
  set transition [expr {$fall ? "fall" : "rise"}]
  set pin [dict get $::network $name]
  set offset [expr {$edge eq "fall" ? $::period / 2.0 : 0.0}]
  set early [get_property $pin arrival_min_$transition]
  set late [get_property $pin arrival_max_$transition]
  set ::pin_timings($name,$edge) [list [expr {($early + $late) / 2.0 - $offset}] [get_property $pin slew_max_$transition]]
  return $::pin_timings($name,$edge)
}

proc clock_path {name} {
  set path [list $name]
  while {[dict exists $::parent $name]} {
    set name [dict get $::parent $name]
    lappend path $name
  }
  return [lreverse $path]
}

proc cell_of {name} {
  if {![info exists ::cell_names($name)]} {
    set ::cell_names($name) [get_property [[dict get $::network $name] instance] ref_name]
  }
  return $::cell_names($name)
}

proc level_of {name} {
  if {[regexp {^(u_slice[0-3])/} $name -> slice]} {
    return $slice
  }
  return top
}

# The trunk is the part that every slice clock pin's path shares, and a leg
# runs from its end to the first cell inside the slice. A slice pin with one
# load inside has that cell as its port buffer.
set entries {}
set port_buffers {}
foreach slice $slices {
  set inside {}
  foreach load [leaf_loads [sta::get_port_pin_error pin $slice/clk]] {
    if {[string match $slice/* [get_full_name $load]] && [dict exists $parent [get_full_name $load]]} {
      lappend inside [get_full_name $load]
    }
  }
  dict set entries $slice $inside
  if {[llength $inside] == 1} {
    dict set port_buffers [get_full_name [[dict get $network [lindex $inside 0]] instance]] $slice
  }
}
set legs {}
set stem {}
foreach entry [concat {*}[dict values $entries]] {
  set path [clock_path $entry]
  foreach name $path {
    dict set legs $name 1
  }
  if {![llength $stem]} {
    set stem $path
  }
  set common 0
  while {$common < [llength $stem] && [lindex $stem $common] eq [lindex $path $common]} {
    incr common
  }
  set stem [lrange $stem 0 [expr {$common - 1}]]
}
set trunk_pins {}
foreach name $stem {
  dict set trunk_pins $name 1
}

# Each step of a path is a wire (driver to load) or a cell (input to
# output), and falls in one segment.
set gate_cells ICG*
set segments {trunk leg "port buffer" "root wire" "tree levels" "clock gate" "leaf stage"}
proc segment_of {path index} {
  set name [lindex $path $index]
  if {[dict exists $::trunk_pins $name]} {
    return trunk
  }
  if {[dict exists $::legs $name]} {
    return leg
  }
  set last [expr {[llength $path] - 1}]
  if {[[dict get $::network $name] is_driver]} {
    if {[dict exists $::port_buffers [get_full_name [[dict get $::network $name] instance]]]} {
      return "port buffer"
    }
    if {[string match $::gate_cells [cell_of $name]]} {
      return "clock gate"
    }
    return [expr {$index == $last - 1 ? "leaf stage" : "tree levels"}]
  }
  set driver [dict get $::network [lindex $path [expr {$index - 1}]]]
  if {![$driver is_top_level_port] && [dict exists $::port_buffers [get_full_name [$driver instance]]]} {
    return "root wire"
  }
  return [expr {$index == $last ? "leaf stage" : "tree levels"}]
}

proc sink_class {name} {
  set kind [expr {[string match fakeram* [cell_of $name]] ? "SRAM" : "register"}]
  return [expr {[level_of $name] eq "top" ? "top $kind" : "slice $kind"}]
}

# every sink's path by segment, by branch below the legs or the port
# buffer, and for the slices by depth below the port buffer
set entry_times {}
dict for {slice inside} $entries {
  if {[llength $inside]} {
    dict set entry_times $slice [lindex [pin_timing [lindex $inside 0] rise] 0]
  }
}
set sink_parts {}
set sink_branches {}
set parts {}
set gated {}
set branches {}
set depths {}
set depth_cells {}
dict for {name latency} $sinks {
  if {![dict exists $parent $name]} continue
  set edge [dict get $sink_edges $name]
  set path [clock_path $name]
  set level [level_of $name]
  set sums {}
  set cells 0
  set gates 0
  set branch ""
  set depth 0
  set before 0.0
  set stage_start 0.0
  for {set index 1} {$index < [llength $path]} {incr index} {
    set step [lindex $path $index]
    set time [lindex [pin_timing $step $edge] 0]
    set segment [segment_of $path $index]
    dict set sums $segment [expr {([dict exists $sums $segment] ? [dict get $sums $segment] : 0.0) + $time - $before}]
    set before $time
    if {![[dict get $network $step] is_driver]} continue
    incr cells
    if {$segment eq "clock gate"} {
      incr gates
    }
    if {$branch eq "" && $segment ni {trunk leg "port buffer"}} {
      set branch [get_full_name [[dict get $network $step] instance]]
    }
    if {$level ne "top" && $segment ni {trunk leg}} {
      if {$depth} {
        dict lappend depths $depth [expr {$time - $stage_start}]
        dict set depth_cells $depth [cell_of $step] 1
      }
      incr depth
      set stage_start $time
    }
  }
  set class [sink_class $name]
  dict set sink_parts $name $sums
  dict set sink_branches $name $branch
  dict for {segment value} $sums {
    dict lappend parts [list $class $segment] $value
  }
  dict lappend gated [list $class $gates] [list $latency $cells]
  if {$level eq "top"} {
    dict lappend branches [list top $branch] [list $latency $cells $gates]
  } else {
    dict lappend depths sink [expr {$latency - $stage_start}]
    set local [string range $branch [string length $level/] end]
    dict lappend branches [list slices $local] [list [expr {$latency - [dict get $entry_times $level]}] $cells $gates]
  }
}

proc range_text {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [expr {$low == $high ? $low : "$low to $high"}]
}

set handle [open $work/clock_paths.txt w]
puts $handle "Clock paths of clk at $corner from the clk port to every register and SRAM clock pin of both levels."
puts $handle "Times in ps, midway between the early and the late arrival; slews late. Locations in um are"
puts $handle "cell placement origins in the top's coordinates, and a wire's length is the Manhattan distance"
puts $handle "between the origins that it joins."
puts $handle ""

# trunk and legs
proc cells_between {path first} {
  set names {}
  foreach step [lrange $path $first end] {
    set pin [dict get $::network $step]
    if {[$pin is_driver] && ![$pin is_top_level_port]} {
      lappend names [get_full_name [$pin instance]]
    }
  }
  return $names
}
if {[llength $stem]} {
  puts $handle "Trunk and legs"
  set trunk_time [lindex [pin_timing [lindex $stem end] rise] 0]
  set cells [cells_between $stem 0]
  puts $handle [format "  trunk, clk to %s: %d cells (%s), %.1f ps" [lindex $stem end] [llength $cells] [join $cells {, }] $trunk_time]
  figure trunk_ps [format %.1f $trunk_time]
  dict for {slice time} $entry_times {
    set cells [cells_between [clock_path [lindex [dict get $entries $slice] 0]] [llength $stem]]
    puts $handle [format "  leg to %s: %d cells (%s), %.1f ps, so %.1f ps at the slice's first cell" \
      $slice [llength $cells] [join $cells {, }] [expr {$time - $trunk_time}] $time]
    figure leg_${slice}_ps [format %.1f [expr {$time - $trunk_time}]]
  }
  puts $handle ""
}

# each slice from its first cell
set slice_sinks [dict filter $sinks script {name latency} {expr {[level_of $name] ne "top"}}]
puts $handle "Slices, from the arrival at the slice's first cell (ps)"
puts $handle [format "  %-9s %7s  %-20s %6s %6s %-13s %-34s %s" \
  slice arrival "port buffer" delay slew "root wire" "registers inside" "SRAM clock pins inside"]
dict for {slice time} $entry_times {
  set inside [dict create register {} SRAM {}]
  dict for {name latency} $slice_sinks {
    if {[level_of $name] eq $slice} {
      dict lappend inside [lindex [sink_class $name] 1] [expr {$latency - $time}]
    }
  }
  set ranges {}
  foreach kind {register SRAM} {
    if {[llength [dict get $inside $kind]]} {
      lassign [spread [dict get $inside $kind]] count low mean high
      lappend ranges [format "%d, %.1f to %.1f, mean %.1f" $count $low $high $mean]
    } else {
      lappend ranges none
    }
  }
  set entry [dict get $network [lindex [dict get $entries $slice] 0]]
  if {[dict exists $port_buffers [get_full_name [$entry instance]]]} {
    set output [get_pins -of_objects [$entry instance] -filter "direction == output"]
    lassign [pin_timing [get_full_name $output] rise] output_time slew
    set wires [lmap load [leaf_loads $output] {expr {[lindex [pin_timing [get_full_name $load] rise] 0] - $output_time}}]
    puts $handle [format "  %-9s %7.1f  %-20s %6.1f %6.1f %-13s %-34s %s" $slice $time [get_property [$entry instance] ref_name] \
      [expr {$output_time - $time}] $slew [format "%.1f to %.1f" [tcl::mathfunc::min {*}$wires] [tcl::mathfunc::max {*}$wires]] {*}$ranges]
  } else {
    puts $handle [format "  %-9s %7.1f  %-20s %6s %6s %-13s %-34s %s" $slice $time none - - - {*}$ranges]
  }
}
puts $handle ""

puts $handle "Segments by kind of sink (ps)"
set classes {{top register} {top SRAM} {slice register} {slice SRAM}}
puts $handle [format "  %-15s %-12s %6s %7s %7s %7s %7s" sinks segment count min mean max spread]
foreach class $classes {
  foreach segment $segments {
    if {![dict exists $parts [list $class $segment]]} continue
    lassign [spread [dict get $parts [list $class $segment]]] count low mean high
    puts $handle [format "  %-15s %-12s %6d %7.1f %7.1f %7.1f %7.1f" $class $segment $count $low $mean $high [expr {$high - $low}]]
  }
}
puts $handle ""

puts $handle "Insertion by kind of sink and clock gates on the path (ps)"
puts $handle [format "  %-15s %5s %6s %7s %7s %7s %7s  %s" sinks gates count min mean max spread cells]
set class_keys {}
foreach key [lsort -index 1 -integer [dict keys $gated]] {
  dict lappend class_keys [lindex $key 0] $key
}
foreach class $classes {
  if {![dict exists $class_keys $class]} continue
  foreach key [dict get $class_keys $class] {
    set entries_of_key [dict get $gated $key]
    lassign [spread [lmap entry $entries_of_key {lindex $entry 0}]] count low mean high
    puts $handle [format "  %-15s %5d %6d %7.1f %7.1f %7.1f %7.1f  %s" {*}$key $count $low $mean $high [expr {$high - $low}] \
      [range_text [lmap entry $entries_of_key {lindex $entry 1}]]]
  }
}
puts $handle ""

puts $handle "Branches: top sinks by the first cell below the legs, from the clk port; slice sinks by the"
puts $handle "first cell below the port buffer, all four slices together, from the slice's first cell (ps)"
puts $handle [format "  %-6s %-34s %6s %7s %7s %7s %7s  %-8s %s" level "first cell" count min mean max spread cells gates]
foreach key [lsort -index 1 [lsort -index 0 -decreasing [dict keys $branches]]] {
  set entries_of_key [dict get $branches $key]
  lassign [spread [lmap entry $entries_of_key {lindex $entry 0}]] count low mean high
  puts $handle [format "  %-6s %-34s %6d %7.1f %7.1f %7.1f %7.1f  %-8s %s" {*}$key $count $low $mean $high [expr {$high - $low}] \
    [range_text [lmap entry $entries_of_key {lindex $entry 1}]] [range_text [lmap entry $entries_of_key {lindex $entry 2}]]]
}
puts $handle ""

set over {}
dict for {name latency} $sinks {
  if {$latency > $insertion_limit && [dict exists $sink_branches $name]} {
    dict lappend over [dict get $sink_branches $name] $latency
  }
}
puts $handle "Sinks over the insertion limit of $insertion_limit ps, by the first cell below the legs or the port buffer"
if {![dict size $over]} {
  puts $handle "  none"
}
dict for {first latencies} $over {
  lassign [spread $latencies] count low mean high
  puts $handle [format "  %-40s %6d  %.1f to %.1f ps" $first $count $low $high]
}
puts $handle ""

puts $handle "Slice tree by depth below the port buffer, all four slices together: wire in and cell (ps)"
puts $handle [format "  %-5s %6s %7s %7s %7s  %s" depth paths min mean max cells]
foreach depth [lsort -dictionary [dict keys $depths]] {
  lassign [spread [dict get $depths $depth]] count low mean high
  set kinds [expr {$depth eq "sink" ? "wire to the clock pin" : [join [lsort [dict keys [dict get $depth_cells $depth]]] {, }]}]
  puts $handle [format "  %-5s %6d %7.1f %7.1f %7.1f  %s" $depth $count $low $mean $high $kinds]
}
puts $handle ""

# the extremes segment by segment
proc compare {handle title late early} {
  puts $handle "$title (ps)"
  puts $handle "  longest $late"
  puts $handle "  shortest $early"
  puts $handle [format "  %-12s %8s %8s %10s" segment longest shortest difference]
  set late_parts [dict get $::sink_parts $late]
  set early_parts [dict get $::sink_parts $early]
  foreach segment $::segments {
    if {![dict exists $late_parts $segment] && ![dict exists $early_parts $segment]} continue
    set one [expr {[dict exists $late_parts $segment] ? [dict get $late_parts $segment] : 0.0}]
    set other [expr {[dict exists $early_parts $segment] ? [dict get $early_parts $segment] : 0.0}]
    puts $handle [format "  %-12s %8.1f %8.1f %10.1f" $segment $one $other [expr {$one - $other}]]
  }
  set one [dict get $::sinks $late]
  set other [dict get $::sinks $early]
  puts $handle [format "  %-12s %8.1f %8.1f %10.1f" total $one $other [expr {$one - $other}]]
  puts $handle ""
}
set reported [list longest $worst shortest $best]
if {[dict size $slice_sinks]} {
  set sorted [lsort -real -stride 2 -index 1 $slice_sinks]
  lappend reported "longest inside a slice" [lindex $sorted end-1] "shortest inside a slice" [lindex $sorted 0]
}
foreach {late early title} [list [lindex $reported 1] [lindex $reported 3] "Longest against shortest" \
  [lindex $reported 5] [lindex $reported 7] "Longest against shortest in the slices"] {
  if {[dict exists $sink_parts $late] && [dict exists $sink_parts $early]} {
    compare $handle $title $late $early
  }
}

# placement origins of the reported cells from both levels' DEF, in um
proc read_placement {def wanted} {
  set found {}
  if {![file readable $def]} {
    miss "no $def for the cells' locations"
    return $found
  }
  set handle [open $def]
  set units 1000.0
  set section ""
  set port ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      set units [expr {double($units)}]
    } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
      dict set found die [list [expr {($x2 - $x1) / $units}] [expr {($y2 - $y1) / $units}]]
    } elseif {[regexp {^(COMPONENTS|PINS) } $line -> section]} {
    } elseif {[regexp {^END PINS} $line]} {
      break
    } elseif {[regexp {^END COMPONENTS} $line]} {
      set section ""
    } elseif {$section eq "COMPONENTS"} {
      if {[regexp {^\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name x y orient]} {
        set name [regsub -all {\\(.)} $name {\1}]
        if {[dict exists $wanted $name]} {
          dict set found cell $name [list [expr {$x / $units}] [expr {$y / $units}] $orient]
        }
      }
    } elseif {$section eq "PINS"} {
      if {[regexp {^\s*- (\S+) } $line -> port]} {
      } elseif {[dict exists $wanted $port] && [regexp {\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)} $line -> x y]} {
        dict set found port $port [list [expr {$x / $units}] [expr {$y / $units}]]
      }
    }
  }
  close $handle
  return $found
}

# a slice's point in the top's coordinates
proc slice_point {slice x y} {
  lassign [dict get $::top_places cell $slice] origin_x origin_y orient
  lassign [dict get $::slice_places die] width height
  switch -- $orient {
    N { return [list [expr {$origin_x + $x}] [expr {$origin_y + $y}]] }
    FS { return [list [expr {$origin_x + $x}] [expr {$origin_y + $height - $y}]] }
    S { return [list [expr {$origin_x + $width - $x}] [expr {$origin_y + $height - $y}]] }
    FN { return [list [expr {$origin_x + $width - $x}] [expr {$origin_y + $y}]] }
  }
  return {}
}

proc pin_location {name} {
  set pin [dict get $::network $name]
  if {[$pin is_top_level_port]} {
    return [expr {[dict exists $::top_places port $name] ? [dict get $::top_places port $name] : {}}]
  }
  set instance [get_full_name [$pin instance]]
  set level [level_of $name]
  if {$level eq "top"} {
    return [expr {[dict exists $::top_places cell $instance] ? [lrange [dict get $::top_places cell $instance] 0 1] : {}}]
  }
  set local [string range $instance [string length $level/] end]
  if {![dict exists $::slice_places cell $local] || ![dict exists $::top_places cell $level] || ![dict exists $::slice_places die]} {
    return {}
  }
  return [slice_point $level {*}[lrange [dict get $::slice_places cell $local] 0 1]]
}

set top_wanted [dict create clk 1]
set slice_wanted [dict create clk 1]
foreach slice $slices {
  dict set top_wanted $slice 1
}
foreach {title name} $reported {
  if {![dict exists $parent $name]} continue
  foreach step [lrange [clock_path $name] 1 end] {
    set instance [get_full_name [[dict get $network $step] instance]]
    set level [level_of $step]
    if {$level eq "top"} {
      dict set top_wanted $instance 1
    } else {
      dict set slice_wanted [string range $instance [string length $level/] end] 1
    }
  }
}
set top_places [read_placement $::env(FLAT_TOP_DEF) $top_wanted]
set slice_places [read_placement $::env(FLAT_SLICE_DEF) $slice_wanted]
set slice_pins {}
foreach slice $slices {
  if {[dict exists $slice_places port clk] && [dict exists $top_places cell $slice] && [dict exists $slice_places die]} {
    dict set slice_pins $slice [slice_point $slice {*}[dict get $slice_places port clk]]
  }
}

proc threshold {cell} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> flavour]} {
    return [dict get {SL SLVT L LVT R RVT} $flavour]
  }
  return [expr {[string match fakeram* $cell] ? "SRAM" : "-"}]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# one line for each wire and each cell, from the port to the clock pin
set unplaced 0
proc report_path {handle title name} {
  set edge [dict get $::sink_edges $name]
  set path [clock_path $name]
  set cells [llength [cells_between $path 0]]
  puts $handle [format "%s clock path at %s, %s: insertion %.1f ps, %d cells, %s edge" \
    $title $::corner $name [dict get $::sinks $name] $cells $edge]
  puts $handle [format "  %-12s %-4s %6s %7s %6s %6s %6s  %-20s %-5s %-14s %8s %8s  %s" \
    segment step delay arrival slew fanout length cell Vt level x y pin]
  set before 0.0
  set previous_place {}
  for {set index 0} {$index < [llength $path]} {incr index} {
    set step [lindex $path $index]
    set pin [dict get $::network $step]
    lassign [pin_timing $step $edge] time slew
    set level [level_of $step]
    set place [pin_location $step]
    if {![llength $place]} {
      incr ::unplaced
    }
    set kind wire
    set segment trunk
    set cell -
    set vt -
    set count -
    set length -
    set note ""
    if {$index} {
      set segment [segment_of $path $index]
    }
    if {[$pin is_top_level_port]} {
      set kind port
      set count [dict get $::fanout $step]
    } elseif {[$pin is_driver]} {
      set kind cell
      set cell [cell_of $step]
      set vt [threshold $cell]
      set count [dict get $::fanout $step]
    } elseif {[llength $previous_place] && [llength $place]} {
      set from_level [level_of [lindex $path [expr {$index - 1}]]]
      if {$from_level ne $level && [dict exists $::slice_pins $level]} {
        set boundary [dict get $::slice_pins $level]
        set length [format %.1f [expr {[distance $previous_place $boundary] + [distance $boundary $place]}]]
        set note [format " (through %s/clk at %.2f %.2f)" $level {*}$boundary]
        set level "$from_level>$level"
      } else {
        set length [format %.1f [distance $previous_place $place]]
      }
    }
    set where [expr {[llength $place] ? [format "%8.2f %8.2f" {*}$place] : [format "%8s %8s" - -]}]
    puts $handle [format "  %-12s %-4s %6.1f %7.1f %6.1f %6s %6s  %-20s %-5s %-14s %s  %s%s" \
      $segment $kind [expr {$time - $before}] $time $slew $count $length $cell $vt $level $where $step $note]
    set before $time
    set previous_place $place
  }
  puts $handle ""
}
foreach {title name} $reported {
  if {[dict exists $parent $name]} {
    report_path $handle [string totitle $title 0 0] $name
  }
}
close $handle
if {$unplaced} {
  miss "$unplaced steps of the reported clock paths have no location in the DEF"
}
puts "FLAT paths $work/clock_paths.txt"

if {$misses} {
  puts "FLAT FAIL $corner: $misses misses"
} else {
  puts "FLAT PASS $corner"
}
