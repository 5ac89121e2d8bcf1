proc macro_clock_iterms {} {
  set found {}
  foreach inst [macro_instances] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin ne "NULL" && [sta::is_clock $pin]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# The tree builder puts macros on a tree of their own, which arrives apart
# from the registers'. Their clock pins are therefore taken off before the
# tree is built and joined to the register tree after it.
proc detach_macro_clocks {} {
  set ::detached_macro_clocks {}
  foreach iterm [macro_clock_iterms] {
    set net [$iterm getNet]
    lappend ::detached_macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
  utl::info FLW 920 "[llength $::detached_macro_clocks] macro clock pins taken off the tree"
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# nets below the root that reach registers through repeaters alone, without a clock gate
proc register_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {[regexp {^(DFF|SDF)} $master]} {
        incr registers
      }
    }
    if {$registers && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Each macro gets a buffer of its own beside its clock pin, a twin of the
# nearest leaf buffer on the same parent net, so that it is clocked like the
# registers of that leaf without a long branch on a leaf net.
proc attach_macro_clocks {} {
  set block [ord::get_db_block]
  set index 0
  foreach entry $::detached_macro_clocks {
    lassign $entry iterm root_name
    set leaves [register_leaf_nets [$block findNet $root_name]]
    if {![llength $leaves]} {
      utl::error FLW 921 "no register leaf below $root_name for [[$iterm getInst] getName]"
    }
    lassign [iterm_center $iterm] x y
    set best ""
    foreach net $leaves {
      lassign [iterm_center [net_driver $net]] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [[net_driver $net] getInst]
        set best_distance $distance
      }
    }
    set parent ""
    foreach leaf_iterm [$best getITerms] {
      if {[$leaf_iterm isInputSignal]} {
        set parent [$leaf_iterm getNet]
      }
    }

    incr index
    set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    foreach buffer_iterm [$buffer getITerms] {
      if {[$buffer_iterm isInputSignal]} {
        $buffer_iterm connect $parent
      } elseif {[$buffer_iterm isOutputSignal]} {
        $buffer_iterm connect $net
      }
    }
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 922 "[[$iterm getInst] getName] clocked by clkbuf_macro_$index from [$parent getName], beside [$best getName] [format %.1f [microns $best_distance]] um away"
  }
}

# share of each threshold among the standard cells, taps and fill aside
proc report_vt_share {} {
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor]} continue
    dict incr counts $flavor
    incr total
  }
  dict for {flavor count} $counts {
    utl::report [format "%-4s %6d cells  %5.1f%%" $flavor $count [expr {100.0 * $count / max($total, 1)}]]
  }
}

# A strong buffer at the clock port drives the wire to the tree's roots, so
# that the port's own driver sees one short wire and one input.
proc buffer_clock_port {port_name master_name} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port_name] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] clkbuf_port_$port_name]
  set net [odb::dbNet_create $block clknet_port_$port_name]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  foreach buffer_iterm [$buffer getITerms] {
    if {[$buffer_iterm isInputSignal]} {
      $buffer_iterm connect $port_net
    } elseif {[$buffer_iterm isOutputSignal]} {
      $buffer_iterm connect $net
    }
  }
  set pin [[$block findBTerm $port_name] getBBox]
  lassign [core_box] core_x core_y
  set x [expr {max([$pin xMin], [dbu $core_x])}]
  set y [expr {max([$pin yMin], [dbu $core_y])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 924 "$port_name drives $master_name clkbuf_port_$port_name at [microns $x] [microns $y] um"
}

# Scan stitching joins some scan outputs straight to a flop that also feeds
# logic, after the placer's port buffers are in. Each such output gets a
# buffer of its own beside its pin. The port keeps its net, whose name the
# netlist gives the port, and the driver and other loads move to a new one.
proc buffer_bare_outputs {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getMaster]
      } else {
        incr loads
      }
    }
    if {$driver ne "" && [regexp {^(BUF|HB)} [$driver getName]] && $loads == 0} continue
    set name [$bterm getName]
    set plain [string map {[ _ ] ""} $name]
    set buffer [odb::dbInst_create $block $master port_buffer_$plain]
    set inner [odb::dbNet_create $block port_in_$plain]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $inner
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    set pin [$bterm getBBox]
    lassign [core_box] core_x1 core_y1 core_x2 core_y2
    set x [expr {min(max([$pin xMin], [dbu $core_x1]), [dbu $core_x2] - [$master getWidth])}]
    set y [expr {min(max([$pin yMin], [dbu $core_y1]), [dbu $core_y2] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 925 "$name buffered by $master_name port_buffer_$plain"
    incr count
  }
  return $count
}

# Names that the written netlist and the parasitics read apart. A net that
# bears a port's name without reaching it merges with the port, a port whose
# net has another name is joined by an assign, and a bracket in a plain
# instance or net name reads as a bus bit. The first version of
# buffer_bare_outputs left all three.
proc tidy_port_names {} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set plain [string map {[ _ ] ""} $name]
    set net [$block findNet $name]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
      utl::info FLW 926 "net [$net getName] renamed port_in_$plain"
      $net rename port_in_$plain
      incr count
    }
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getName] ne $name && [llength [$net getBTerms]] == 1
        && [string match port_net_* [$net getName]]} {
      utl::info FLW 927 "net [$net getName] renamed $name"
      $net rename $name
      incr count
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match port_buffer_* $name] && [string first {[} $name] >= 0} {
      set plain [string map {[ _ ] ""} $name]
      utl::info FLW 928 "instance $name renamed $plain"
      $inst rename $plain
      incr count
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[string match port_in_* $name] && [string first {[} $name] >= 0} {
      set plain [string map {[ _ ] ""} $name]
      utl::info FLW 929 "net $name renamed $plain"
      $net rename $plain
      incr count
    }
  }
  return $count
}

# The detailed route after the top's repair and threshold swaps, tried again
# when the router stops on a pin without access point (DRT-1231): the wires
# of the nets of the pins that it names are taken out and the route runs
# again, at most three times. The clean `make signoff` at 105ee5b stopped on
# such a pin in the route after the stronger-driver swaps (a flop's scan
# enable beside a resized driver). The error that detailed_route raises holds
# only the message ID, so the router's own lines are captured to find the
# pins. Any other error, or a stop on pins whose nets hold no wires, stops
# the script.
proc route_retrying {arguments} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set lines [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set cleared 0
    foreach {line name} [regexp -all -inline {Pin (\S+) does not have access point} $lines] {
      if {[string match PIN/* $name]} {
        set term [$block findBTerm [string range $name 4 end]]
      } else {
        set term [$block findITerm $name]
        if {$term eq "NULL"} {
          set term [$block findITerm [string map {[ \\[ ] \\]} $name]]
        }
      }
      if {$term eq "NULL"} {
        continue
      }
      set net [$term getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    if {!$cleared} {
      error "detailed route stopped on a pin without access, and no routed net of a pin that it names was found"
    }
    utl::warn FLW 996 "detailed route stopped on a pin without access, attempt $attempt: wires of $cleared nets taken out"
  }
  error "detailed route did not finish in three attempts"
}
