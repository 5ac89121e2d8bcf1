# standard cells that an ECO added, resized, moved or removed against the
# routed database it started from, against the specification's allowance.
# Taps, fill and decap are left out of both the count and the total, and
# macros out of the total, which gives the larger share. Flops and macros
# must not change at all.
set allowance $::env(ECO_ALLOWANCE_PCT)

proc cells_of {path} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} continue
    set frozen [expr {[$master isBlock] || [$master isSequential]}]
    dict set cells [$inst getName] [list $name [$inst getLocation] [$inst getOrient] $frozen [$master isBlock]]
  }
  return $cells
}

foreach variable {ECO_START ECO_FINAL} {
  if {![file isfile $::env($variable)]} {
    puts "ECO FAIL no database $::env($variable)"
    exit 1
  }
}
set start [cells_of $::env(ECO_START)]
set final [cells_of $::env(ECO_FINAL)]

set counts [dict create added 0 resized 0 moved 0 removed 0]
set frozen_changes {}
set total 0
dict for {name entry} $start {
  lassign $entry master location orient frozen macro
  if {!$macro} {
    incr total
  }
  if {![dict exists $final $name]} {
    set change removed
  } else {
    lassign [dict get $final $name] final_master final_location final_orient
    if {$final_master ne $master} {
      set change resized
    } elseif {$final_location ne $location || $final_orient ne $orient} {
      set change moved
    } else {
      continue
    }
  }
  dict incr counts $change
  if {$frozen} {
    lappend frozen_changes "$name $change"
  }
}
dict for {name entry} $final {
  if {![dict exists $start $name]} {
    dict incr counts added
    if {[lindex $entry 3]} {
      lappend frozen_changes "$name added"
    }
  }
}

if {$total == 0} {
  puts "ECO FAIL no standard cells in $::env(ECO_START)"
  exit 1
}
set changed [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {100.0 * $changed / $total}]
set summary [format "%d changed (%d added, %d resized, %d moved, %d removed) of %d standard cells, %.2f%% against at most %s%%" \
  $changed [dict get $counts added] [dict get $counts resized] [dict get $counts moved] [dict get $counts removed] \
  $total $share $allowance]
set faults {}
if {$share > $allowance} {
  lappend faults "over the allowance"
}
if {[llength $frozen_changes]} {
  lappend faults "[llength $frozen_changes] flops or macros changed, such as [lindex $frozen_changes 0]"
}
if {[llength $faults]} {
  puts "ECO FAIL $::env(ECO_FINAL): $summary; [join $faults {; }]"
  exit 1
}
puts "ECO PASS $::env(ECO_FINAL): $summary; flops and macros unchanged"
