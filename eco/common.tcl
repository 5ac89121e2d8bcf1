source $::env(FLOW_DIR)/lib.tcl
source /opt/signoff/sdc.tcl

# kit libraries of each corner as sign-off loads them, and the level's own
proc read_corner_libraries {corners extra} {
  set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt {RVT LVT SLVT} {
      foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
        read_liberty -corner $corner $kit/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date
      }
    }
    foreach library $extra {
      read_liberty -corner $corner [string map [list %CORNER% $corner] $library]
    }
  }
}

proc read_functional_sdc {sdc} {
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE func
  set ::env(SIGNOFF_MODE) func
  read_sdc $sdc
}

# master, location and orientation of every instance, to count changes against
proc instance_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc physical_only {master} {
  return [expr {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
    || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# standard cells added, resized, moved and removed since the start state;
# taps, fill and decap are left out of both the changes and the total
proc changed_cells {start} {
  set block [ord::get_db_block]
  set changes [dict create added {} resized {} moved {} removed {}]
  set present {}
  set total 0
  foreach inst [$block getInsts] {
    if {[physical_only [$inst getMaster]]} continue
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start $name]} {
      dict lappend changes added $name
      continue
    }
    incr total
    lassign [dict get $start $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
      dict lappend changes resized $name
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      dict lappend changes moved $name
    }
  }
  dict for {name entry} $start {
    set master [[ord::get_db] findMaster [lindex $entry 0]]
    if {![dict exists $present $name] && $master ne "NULL" && ![physical_only $master]} {
      dict lappend changes removed $name
      incr total
    }
  }
  dict set changes total $total
  return $changes
}

# The clock tree, every flop and every macro stay as the base revision has
# them, so the resizer may neither touch their cells nor the clock nets.
# Macros are fixed in place and have no other size, and with mark_macros 0
# they go without the mark: with it, the resizer dropped the top's slice key
# pins from the loads of a hold buffer and stopped (RSZ-3009,
# insertBufferBeforeLoads with no loads).
proc freeze_clock_flops_macros {{mark_macros 1}} {
  set block [ord::get_db_block]
  set frozen 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {$mark_macros} {
        set_dont_touch [get_cells [$inst getName]]
      } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
      }
      incr frozen
    } elseif {[$master isSequential] || [string match ICG* [$master getName]]} {
      set_dont_touch [get_cells [$inst getName]]
      incr frozen
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set_dont_touch [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set_dont_touch [get_cells [[$iterm getInst] getName]]
        incr frozen
      }
    }
  }
  utl::info FLW 981 "$frozen clock, flop and macro cells kept as they are"
}

# A repeater ahead of the net's loads: the net keeps its loads and its name,
# which a port's net must keep, and its driver moves to a new net that feeds
# the repeater. The new net is named apart from the repeater: sign-off's run
# on the top's ECO found no parasitics for any of the 720 new nets when each
# had its repeater's name, the likely cause being that a Verilog module may
# not hold a wire and an instance of one name.
proc insert_repeater {net master x y name} {
  set block [ord::get_db_block]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set inner [odb::dbNet_create $block ${name}_in]
  $driver disconnect
  $driver connect $inner
  set repeater [odb::dbInst_create $block $master $name]
  foreach iterm [$repeater getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $inner
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $repeater setLocation [dbu $x] [dbu $y]
  $repeater setPlacementStatus PLACED
}

# The resizer's dont-touch marks are kept in the database, so each script
# takes off the ones it set before writing it.
proc dont_touch_marks {} {
  set marks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      dict set marks inst:[$inst getName] 1
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      dict set marks net:[$net getName] 1
    }
  }
  return $marks
}

proc restore_dont_touch {marks} {
  foreach inst [[ord::get_db_block] getInsts] {
    $inst setDoNotTouch [dict exists $marks inst:[$inst getName]]
  }
  foreach net [[ord::get_db_block] getNets] {
    $net setDoNotTouch [dict exists $marks net:[$net getName]]
  }
}

# nets from the given nets through buffers and inverters, in the direction
# of the signal
proc buffered_nets {nets} {
  set found {}
  set pending $nets
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [dict values $found]
}

# worst setup of the result and key paths, worst hold, and the whole design's
proc slack_lines {level stage} {
  set lines {}
  if {$level eq "eamt_top"} {
    foreach index {0 1 2 3} {
      set results [worst_path_slack -through [get_pins u_slice$index/res_*] -to [get_ports res${index}_*] -path_delay max]
      set keys [worst_path_slack -from [get_ports "key${index}_valid key${index}_addr* key${index}_family key${index}_role key${index}_tag*"] \
        -path_delay max]
      set hold [worst_path_slack -from [get_ports key${index}_*] -path_delay min]
      lappend lines "$stage: u_slice$index results $results ps, keys $keys ps, key hold $hold ps"
    }
  } else {
    set results [worst_path_slack -to [get_ports res_*] -path_delay max]
    set keys [worst_path_slack -from [get_ports {key_valid key_addr* key_family key_role key_tag*}] -path_delay max]
    lappend lines "$stage: results $results ps, keys $keys ps"
  }
  lappend lines [format "%s: all paths, worst setup %.1f ps, worst hold %.1f ps" $stage [worst_slack -max] [worst_slack -min]]
  return $lines
}

proc worst_path_slack {args} {
  set paths [find_timing_paths {*}$args]
  if {![llength $paths]} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Unchanged cells are locked while the detailed placer legalizes, so only
# new and resized cells move, and are placed again after it.
proc place_changes {start} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The resizer works on placement estimates. On a routed database it builds
# its buffer trees from the global router's routes, and crashed (signal 11 in
# getPinGridPositions) when the router had not loaded them, or stopped on
# nets whose guides the detailed router had left short (RSZ-0074). The routes
# are therefore loaded first, and the guides cleared, and laid again for every
# net after the edits.
proc estimate_for_repair {} {
  grt::have_routes
  grt::clear_route_guides
  estimate_parasitics -placement
  est::set_parasitics_src placement
}

# The nets on a changed cell or a moved pin lose their wires and guides and
# are counted for the record. eco/route.tcl then either holds every other
# net's route (its held mode) or takes the rest out too and routes the
# whole level (its default); the whole-level routes rerouted the clock nets
# as well, which took the SS insertion from 538.4 to 473.8 ps on the second
# build of d1a5457's flow (runs/eco.rst).
proc take_out_wires {changes ports} {
  set block [ord::get_db_block]
  set nets {}
  foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    dict set nets [$net getName] $net
  }

  # The detailed router checks no corner rule of a new wire against a held
  # one, and the result buses' output buffers stand in a column at the east
  # edge with a new output net and a held input net each, so the line ends on
  # neighbouring buffers' pins met diagonally (3 sign-off markers on the
  # top rebuilt at cffa2a5, runs/eco.rst). A buffer or inverter with one net
  # to be routed has the net on its other pin routed too, clock nets aside.
  set mates 0
  dict for {name net} $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} continue
      set signals [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set mterm
      }]
      if {[llength $signals] != 2} continue
      foreach other [$inst getITerms] {
        set mate [$other getNet]
        if {$mate eq "NULL" || [$mate getSigType] in {POWER GROUND CLOCK} || [dict exists $nets [$mate getName]]} continue
        dict set nets [$mate getName] $mate
        incr mates
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  grt::clear_route_guides
  utl::info FLW 982 "[dict size $nets] nets on changed cells or moved pins lose their wires ($mates of them on the other pin of a buffer), every other net keeps its route"
  return [dict size $nets]
}

# Every routed signal net, the clock nets among them, is made special for
# the routers, with its wires copied as special shapes: neither router then
# moves it, and the detailed router keeps new wires apart from its shapes.
# release_held_nets takes the copies off again; the nets' own wires, which
# the routers do not write for special nets, stay as they were.
proc hold_routed_nets {{near_boxes {}}} {
  set block [ord::get_db_block]
  set held {}
  set shapes 0
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  # Signal nets (not clock nets) with a wire on M1 to M4 in one of
  # near_boxes are routed again instead of held: the detailed router does
  # not check a new wire's end-of-line and corner rules against held
  # shapes, and on the 06b2cf7 release base the repeaters' input nets kept
  # 16 such M3 violations with held nets beside the result buses' output
  # buffers (runs/eco.rst).
  set bins [dict create]
  set bin [expr {[$block getDbUnitsPerMicron] * 10}]
  foreach box $near_boxes {
    lassign $box x1 y1 x2 y2
    for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
      for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
        dict lappend bins $i,$j $box
      }
    }
  }
  set released 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    if {[dict size $bins] && [$net getSigType] ne "CLOCK" && [wire_near_boxes $net $bins $bin]} {
      odb::dbWire_destroy [$net getWire]
      $net clearGuides
      incr released
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set walker [odb::new_dbWirePathItr]
    $walker begin [$net getWire]
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via ne "NULL"} {
            odb::dbSBox_create $swire $via $x $y NONE
          } else {
            # a via of the block's own (the detailed router makes them) is
            # copied as its boxes, so that no special shape refers to it
            foreach box [[$shape getVia] getBoxes] {
              odb::dbSBox_create $swire [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] NONE
            }
          }
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    odb::delete_dbWirePathItr $walker
    # In the scratch block that eco/route.tcl reads from DEF, the net's own
    # wire goes, so that the held net carries only its special shapes; the
    # ECO database keeps it (splice_wires takes only the routed nets).
    if {$::scratch_block} {
      odb::dbWire_destroy [$net getWire]
      set ::held_nets([$net getName]) 1
    }
    # the base's guides stay in the database, and the detailed router stops
    # on a special net's guides (DRT-0218)
    $net clearGuides
    $net setSpecial
    lappend held $net
  }
  utl::info FLW 988 "[llength $held] routed nets held with $shapes shapes, $released routed again beside the new cells"
  return $held
}

# whether a net's wire has a shape on M1 to M4 that overlaps a box of bins
# (boxes binned by tiles of the given size)
proc wire_near_boxes {net bins bin} {
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set walker [odb::new_dbWirePathItr]
  $walker begin [$net getWire]
  set near 0
  while {!$near && [$walker getNextPath $path]} {
    while {!$near && [$walker getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getRoutingLevel] > 4} continue
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      for {set i [expr {$x1 / $bin}]} {!$near && $i <= $x2 / $bin} {incr i} {
        for {set j [expr {$y1 / $bin}]} {!$near && $j <= $y2 / $bin} {incr j} {
          if {![dict exists $bins $i,$j]} continue
          foreach box [dict get $bins $i,$j] {
            lassign $box bx1 by1 bx2 by2
            if {$x1 <= $bx2 && $x2 >= $bx1 && $y1 <= $by2 && $y2 >= $by1} {
              set near 1
              break
            }
          }
        }
      }
    }
  }
  odb::delete_dbWirePathItr $walker
  return $near
}
set ::scratch_block 0

# Keep-out boxes at the held nets' line ends. The detailed router checks a
# new wire's spacing against a held (special) shape, but not the end-of-line,
# end-of-line keep-out and corner rules whose edge is the held shape's own:
# make signoff-eco at 105ee5b routed clean in the scratch block, and
# sign-off's routing check then found 16 M3 corner, end-of-line keep-out and
# end-of-line spacing violations between new wires and held line ends beside
# the result buses' output buffers (runs/eco.rst). Each line end of a held
# net on M3 to M5 (the merged shape's end: a box end that no other box of the
# same net continues) that lies in a guide of a net to be routed gets a box
# of its net's own that reaches as far as those rules of the technology LEF
# do, so that the router, keeping its ordinary spacing to the box, keeps
# the rules' distance from the line end:
#   M3 (width 18 nm, spacing 18): ENDTOEND 31 nm and convex corner spacing
#      20 nm. The box reaches 13 nm beyond the end (31 less the spacing) and
#      2 nm to each side, so that no wire on a neighbouring track (18 nm
#      away) ends diagonally within 8.7 nm of it;
#   M4, M5 (width 24 nm, spacing 24): EOLKEEPOUT 0.025 EXTENSION 0.048
#      0.02425 0.048 CORNERONLY, which keeps a neighbouring track (24 nm
#      away) clear from 48 nm behind the end to 48 nm beyond it, and corner
#      spacing 40 nm. The box spans that length and 1 nm to each side.
# The boxes stand only in the scratch block, which is not written back: the
# ECO database gets the routed nets' wires alone (splice_wires). A box that
# would overlap a shape of another held net on its layer is left out, and so
# is one within 0.5 um of a macro (the slices' and SRAMs' pins lie on M4 to
# M6 at their edges) or of the die's edge (the level's pins), where it could
# take a routed net's only way onto its pin.
# Returns the number of boxes made.
proc held_end_keepouts {held} {
  set block [ord::get_db_block]
  set nm [expr {[$block getDbUnitsPerMicron] / 1000.0}]
  # layer: {behind beyond side}, in nm
  set reach [dict create M3 {0 13 2} M4 {48 48 1} M5 {48 48 1}]
  set bin [expr {[$block getDbUnitsPerMicron] * 5}]
  # guides of the nets to be routed, by layer and tile
  set guides [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {![dict exists $reach $layer]} continue
      set box [$guide getBox]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
        for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
          dict lappend guides $layer,$i,$j $rect
        }
      }
    }
  }
  # macros and the die's edge, 0.5 um wide
  set margin [expr {[$block getDbUnitsPerMicron] / 2}]
  set fences {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend fences [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set die [$block getDieArea]
  set inner [list [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
    [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]]
  # the held nets' metal boxes on those layers, by net and by tile
  set shapes [dict create]
  set tiles [dict create]
  foreach net $held {
    set id [$net getId]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set boxes {}
        if {[$sbox isVia]} {
          lassign [$sbox getViaXY] x y
          set via [$sbox getTechVia]
          if {$via eq "NULL"} continue
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        } else {
          lappend boxes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        foreach item $boxes {
          lassign $item layer x1 y1 x2 y2
          if {![dict exists $reach $layer]} continue
          dict lappend shapes $id,$layer [lrange $item 1 end]
          for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
            for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
              dict lappend tiles $layer,$i,$j [list $id $x1 $y1 $x2 $y2]
            }
          }
        }
      }
    }
  }
  set made 0
  set skipped 0
  foreach net $held {
    set id [$net getId]
    set swire ""
    foreach layer [dict keys $reach] {
      if {![dict exists $shapes $id,$layer]} continue
      lassign [dict get $reach $layer] behind beyond side
      set behind [expr {round($behind * $nm)}]
      set beyond [expr {round($beyond * $nm)}]
      set side [expr {round($side * $nm)}]
      set own [dict get $shapes $id,$layer]
      foreach box $own {
        lassign $box x1 y1 x2 y2
        if {min($x2 - $x1, $y2 - $y1) >= round(25 * $nm)} continue
        set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
        # each end: a point just beyond its middle, and the keep-out box
        if {$horizontal} {
          set ym [expr {($y1 + $y2) / 2}]
          set ends [list [list [expr {$x1 - 1}] $ym \
              [list [expr {$x1 - $beyond}] [expr {$y1 - $side}] [expr {$x1 + $behind}] [expr {$y2 + $side}]]] \
            [list [expr {$x2 + 1}] $ym \
              [list [expr {$x2 - $behind}] [expr {$y1 - $side}] [expr {$x2 + $beyond}] [expr {$y2 + $side}]]]]
        } else {
          set xm [expr {($x1 + $x2) / 2}]
          set ends [list [list $xm [expr {$y1 - 1}] \
              [list [expr {$x1 - $side}] [expr {$y1 - $beyond}] [expr {$x2 + $side}] [expr {$y1 + $behind}]]] \
            [list $xm [expr {$y2 + 1}] \
              [list [expr {$x1 - $side}] [expr {$y2 - $behind}] [expr {$x2 + $side}] [expr {$y2 + $beyond}]]]]
        }
        foreach end $ends {
          lassign $end px py keep
          # not a line end where another box of the net goes on
          set inside 0
          foreach other $own {
            lassign $other ox1 oy1 ox2 oy2
            if {$px >= $ox1 && $px <= $ox2 && $py >= $oy1 && $py <= $oy2} {
              set inside 1
              break
            }
          }
          if {$inside} continue
          lassign $keep kx1 ky1 kx2 ky2
          set tile $layer,[expr {$px / $bin}],[expr {$py / $bin}]
          # only where a net is to be routed on the layer
          set routed 0
          if {[dict exists $guides $tile]} {
            foreach rect [dict get $guides $tile] {
              lassign $rect gx1 gy1 gx2 gy2
              if {$kx1 <= $gx2 && $kx2 >= $gx1 && $ky1 <= $gy2 && $ky2 >= $gy1} {
                set routed 1
                break
              }
            }
          }
          if {!$routed} continue
          # nor near a macro or the die's edge
          lassign $inner ix1 iy1 ix2 iy2
          if {$kx1 < $ix1 || $ky1 < $iy1 || $kx2 > $ix2 || $ky2 > $iy2} continue
          set fenced 0
          foreach fence $fences {
            lassign $fence fx1 fy1 fx2 fy2
            if {$kx1 < $fx2 && $kx2 > $fx1 && $ky1 < $fy2 && $ky2 > $fy1} {
              set fenced 1
              break
            }
          }
          if {$fenced} continue
          # nor over another held net's shape
          set clash 0
          for {set i [expr {$kx1 / $bin}]} {!$clash && $i <= $kx2 / $bin} {incr i} {
            for {set j [expr {$ky1 / $bin}]} {!$clash && $j <= $ky2 / $bin} {incr j} {
              if {![dict exists $tiles $layer,$i,$j]} continue
              foreach other [dict get $tiles $layer,$i,$j] {
                lassign $other oid ox1 oy1 ox2 oy2
                if {$oid != $id && $kx1 < $ox2 && $kx2 > $ox1 && $ky1 < $oy2 && $ky2 > $oy1} {
                  set clash 1
                  break
                }
              }
            }
          }
          if {$clash} {
            incr skipped
            continue
          }
          if {$swire eq ""} {
            set swire [lindex [$net getSWires] 0]
          }
          odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $kx1 $ky1 $kx2 $ky2 NONE
          incr made
        }
      }
    }
  }
  utl::info FLW 997 "$made keep-out boxes at held line ends in the guides of the nets to be routed, $skipped left out over other held nets"
  return $made
}

# A held net named in a violation that the routers cannot mend alone (a
# held wire over the pin of a new cell) is let go in the scratch block: its
# special shapes go, and it is routed with the changed nets from guides over
# its old shapes. The guides are made here and not by an incremental global
# route, which stopped with signal 11 when a let-go net's pin was taken off
# and put back to mark it as changed (grt::GlobalRouter::addDirtyNet): the
# net was special during the global route, so that router held no data for
# it. Returns the nets that stay held.
proc unhold_nets {held names} {
  set block [ord::get_db_block]
  set margin [dbu 0.5]
  set freed {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![info exists ::held_nets($name)]} continue
    set guides {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          set layers [expr {$via eq "NULL" ? {} : [list [$via getBottomLayer] [$via getTopLayer]]}]
        } else {
          set layers [list [$box getTechLayer]]
        }
        foreach layer $layers {
          lappend guides [list $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
      }
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer x1 y1 x2 y2
      odb::dbGuide_create $net $layer $layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
    }
    unset ::held_nets($name)
    dict set freed $name 1
  }
  utl::info FLW 979 "[dict size $freed] held nets in violations let go and routed again: [lrange [dict keys $freed] 0 9]"
  return [lmap net $held {
    if {[dict exists $freed [$net getName]]} continue
    set net
  }]
}

# The wires of every routed signal net that is not held, written as the
# wire decoder reads them, one net a block, for splice_wires in the ECO
# database's own session. Anything the decoder gives that this does not
# know stops the script.
proc write_routed_wires {path} {
  set block [ord::get_db_block]
  set channel [open $path w]
  set nets 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    puts $channel [list net [$net getName]]
    $decoder begin [$net getWire]
    while {1} {
      set op [$decoder next]
      switch -- $op {
        0 { puts $channel [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
        1 { puts $channel [list junction [$decoder getJunctionValue] [$decoder getWireType]] }
        4 { puts $channel [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
        5 { puts $channel [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
        6 { puts $channel [list via [$decoder getJunctionId] [[$decoder getVia] getName]] }
        7 { puts $channel [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]] }
        8 {
          # the decoder's getRect has no Tcl binding; its four offsets
          # follow the rectangle's opcode in the wire's data
          set id [$decoder getJunctionId]
          set wire [$net getWire]
          puts $channel [list rect {*}[lmap i {0 1 2 3} {$wire getData [expr {$id + $i}]}]]
        }
        9 - 10 {}
        12 { break }
        default { error "net [$net getName]: wire opcode $op is not written by write_routed_wires" }
      }
    }
    puts $channel end
    incr nets
  }
  close $channel
  utl::info FLW 978 "wires of $nets routed nets written to $path"
  return $nets
}

# The routed nets of write_routed_wires into this session's block: each
# net's wire, if it has one, is replaced.
proc splice_wires {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set channel [open $path]
  set nets 0
  set encoder ""
  foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    set words $line
    switch -- [lindex $words 0] {
      net {
        set net [$block findNet [lindex $words 1]]
        if {$net eq "NULL"} {
          error "splice_wires: net [lindex $words 1] is not in the block"
        }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        set ids [dict create]
      }
      path {
        set layer [$tech findLayer [lindex $words 1]]
        if {$layer eq "NULL"} {
          error "splice_wires: no layer [lindex $words 1]"
        }
        $encoder newPath $layer [lindex $words 2]
      }
      junction {
        if {![dict exists $ids [lindex $words 1]]} {
          error "splice_wires: junction [lindex $words 1] of [$net getName] not seen"
        }
        $encoder newPath [dict get $ids [lindex $words 1]] [lindex $words 2]
      }
      point {
        lassign $words - id x y
        dict set ids $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $words - id x y ext
        # with three arguments the binding takes the overload with an
        # extension, since it has no conversion for the property's type
        dict set ids $id [$encoder addPoint $x $y $ext]
      }
      via {
        set via [$block findVia [lindex $words 2]]
        if {$via eq "NULL"} {
          error "splice_wires: no via [lindex $words 2] in the block"
        }
        dict set ids [lindex $words 1] [$encoder addVia $via]
      }
      tech_via {
        set via [$tech findVia [lindex $words 2]]
        if {$via eq "NULL"} {
          error "splice_wires: no via [lindex $words 2] in the technology"
        }
        dict set ids [lindex $words 1] [$encoder addTechVia $via]
      }
      rect {
        lassign $words - x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
      }
      end {
        $encoder end
        incr nets
      }
      default {
        error "splice_wires: cannot read line '$line' of $path"
      }
    }
  }
  close $channel
  utl::info FLW 977 "wires of $nets routed nets spliced in from $path"
  return $nets
}

proc release_held_nets {held} {
  set lost 0
  foreach net $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] eq "NULL"} {
      incr lost
    }
  }
  if {$lost} {
    error "$lost held nets lost their wires in the routers"
  }
  utl::info FLW 989 "[llength $held] held nets released with their wires"
}

# The detailed router can stop on a pin without an access point (DRT-1231)
# on a net next to the change that was not touched. Its wires are taken out
# too and the router runs again. The error that detailed_route raises holds
# only the message ID, so the router's own lines are captured to find the
# pins.
proc route_details {arguments} {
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
    utl::warn FLW 983 "detailed route stopped on a pin without access, attempt $attempt: wires of $cleared nets taken out"
  }
  error "detailed route did not finish in three attempts"
}

# signal nets named in a detailed router's violation report (lines
# 'srcs: net:NAME inst:NAME ...'); supplies and special nets are left out,
# but with with_held the nets that hold_routed_nets made special are kept.
# A report that cannot be read, or a net name that the block does not hold,
# stops the script.
proc violation_nets {report {with_held 0}} {
  set block [ord::get_db_block]
  if {![file exists $report]} {
    error "no violation report $report"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set names {}
  foreach line [split $text \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach word [regexp -all -inline {\S+} $sources] {
      if {![string match net:* $word]} continue
      set name [string range $word 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "violation report $report names net $name, which the block does not hold"
      }
      if {[$net getSigType] in {POWER GROUND}} continue
      if {[$net isSpecial] && !($with_held && [info exists ::held_nets([$net getName])])} continue
      dict set names [$net getName] 1
    }
  }
  if {[regexp -all {violation type:} $text] && ![llength [regexp -all -inline {srcs:} $text]]} {
    error "violation report $report has violations without sources"
  }
  return [dict keys $names]
}

# fill in the rows that the change left free, supplies of the new cells
proc fill_and_connect {fill_masters} {
  filler_placement $fill_masters
  global_connect
}

proc fill_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      dict set masters [$master getName] 1
    }
  }
  return [dict keys $masters]
}

# extraction by the platform's rules, the same at every corner in ASAP7
proc extract_parasitics_to {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
}

# The clock nets' extracted parasitics, from a level's SPEF, over the
# placement estimates: the clock tree is frozen, and its estimate on M5 read
# the slices' clock pins about 30 ps early at FF, which hid key hold misses
# at the slices until the ECO was routed (runs/eco.rst).
proc read_clock_parasitics {corner spef folder} {
  set clocks [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set clocks [string map {\\ {}} [$net getName]] 1
    }
  }
  set path [file join $folder clock_nets_$corner.spef]
  set input [open $spef]
  set output [open $path w]
  set names [dict create]
  set section header
  set keep 1
  set kept 0
  while {[gets $input line] >= 0} {
    if {$section eq "header" && [string match {\*NAME_MAP*} $line]} {
      set section names
    } elseif {$section eq "names" && [regexp {^\*(\d+) (.*)$} $line -> index name]} {
      dict set names $index [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET (\S+)} $line -> reference]} {
      set section nets
      set name [expr {[regexp {^\*(\d+)$} $reference -> index] ? [dict get $names $index] : [string map {\\ {}} $reference]}]
      set keep [dict exists $clocks $name]
      incr kept $keep
    }
    if {$section ne "nets" || $keep} {
      puts $output $line
    }
  }
  close $input
  close $output
  if {$kept != [dict size $clocks]} {
    utl::error FLW 936 "$kept of [dict size $clocks] clock nets found in $spef"
  }
  read_spef -corner $corner $path
  return $kept
}
