source $::env(FLOW_DIR)/lib.tcl
set block [ord::get_db_block]

# The ECO revision leaves a result 220 ps from the mean clock arrival to its
# pin. Global placement put the tag registers 150 um from their pins, beside
# the tag delay line, and the others up to 40 um away, so each result
# register, the gates behind it and its port buffer are moved beside the pin
# here and legalized with everything else.
proc driver_of {iterm_or_bterm} {
  set net [$iterm_or_bterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set moved 0
foreach bterm [$block getBTerms] {
  if {![string match res_* [$bterm getName]]} continue
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {[$pin_box xMin] - [dbu 0.5]}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set driver [driver_of $bterm]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set x [expr {$x - [$master getWidth]}]
    $inst setLocation $x [expr {$y - [$master getHeight] / 2}]
    incr moved
    if {[$master isSequential]} break
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      utl::error FLW 922 "[$bterm getName]: [$inst getName] is not a buffer or inverter on the way to its register"
    }
    set driver [driver_of [lindex $inputs 0]]
  }
  if {$driver eq "NULL"} {
    utl::error FLW 923 "[$bterm getName] has no register behind it"
  }
}
puts "result ports: $moved cells moved beside their pins"
