source $::env(FLOW_DIR)/lib.tcl
set block [ord::get_db_block]
set halo [dbu $::env(SRAM_HALO)]

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      return $candidate
    }
  }
  return NULL
}

proc stage_cells {iterm} {
  set cells {}
  for {set depth 0} {$depth < 3} {incr depth} {
    set driver [driver_of $iterm]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    lappend cells $inst
    if {[[$inst getMaster] isSequential]} {
      return $cells
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      return {}
    }
    set iterm [lindex $inputs 0]
  }
  return {}
}

# the flop and the gates of a counter's event tap, back from its D pin to the
# slice ports, the port buffers or the stage outside the counters
proc event_tap_cells {flop} {
  set cells [list $flop]
  set pending [list [$flop findITerm D]]
  while {[llength $pending]} {
    set iterm [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [driver_of $iterm]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match u_counters/* [$inst getName]] || [[$inst getMaster] isSequential] || $inst in $cells} continue
    lappend cells $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend pending $input
      }
    }
  }
  return $cells
}

# Instances in name order, each once. Sorted as they stand, the handles sort
# by their addresses, which change from run to run: two builds at 432a98c
# then gave the table-write groups their members in other orders, and
# detailed placement placed the top differently from there on.
proc unique_by_name {instances} {
  set named [dict create]
  foreach inst $instances {
    dict set named [$inst getName] $inst
  }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

# the counters' event taps by slice and event: 0 keys accepted, 1 to 4
# result codes and hairpins, 5 write slots
set taps {}
foreach flop [instances_of_master SDFH*] {
  if {[regexp {^u_counters/slice\\?\[([0-9])\\?\]\.event_tap\\?\[([0-9])\\?\]} [$flop getName] -> index event]} {
    dict set taps $index $event $flop
  }
}

# The table-write bus has one register stage beside each slice, so that a
# command reaches all four slices in the same cycle. The stage is the set of
# registers behind the slice's tw_* and rst_n pins, past inverters and
# buffers, with their clock gate, fenced into the channel south of the slice.
foreach slice [instances_of_master eamt_slice] {
  set cells {}
  set pins_west 1e12
  set pins_east -1e12
  foreach iterm [$slice getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match tw_* $name] && $name ne "rst_n"} {
      continue
    }
    set stage [stage_cells $iterm]
    if {$stage eq {}} {
      utl::error FLW 947 "[$slice getName]/$name is not driven by a register"
    }
    lappend cells {*}$stage

    # the stage's clock gate goes with it
    foreach clock_pin [[lindex $stage end] getITerms] {
      if {[$clock_pin isClocked]} {
        set gate [driver_of $clock_pin]
        if {$gate ne "NULL" && [string match ICG* [[[$gate getInst] getMaster] getName]]} {
          lappend cells [$gate getInst]
        }
      }
    }
    set box [$iterm getBBox]
    set pins_west [expr {min($pins_west, [$box xMin])}]
    set pins_east [expr {max($pins_east, [$box xMax])}]
  }

  # the counter's write-slot tap samples the stage, so it goes with it
  regexp {([0-9])$} [$slice getName] -> index
  lappend cells {*}[event_tap_cells [dict get $taps $index 5]]
  set cells [unique_by_name $cells]

  # Channel below the slice, outside the halos, as wide as the slice's tw
  # pins. Its top row stays empty, since its VSS rail has no via from M5
  # there (pdn.tcl).
  set box [$slice getBBox]
  set margin [dbu 16.0]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set north [expr {[$box yMin] - $halo - $row_height}]
  set south [expr {[$box yMin] - [dbu $::env(SLICE_CHANNEL)] + $halo}]
  set west [expr {max([$box xMin], $pins_west - $margin)}]
  set east [expr {min([$box xMax], $pins_east + $margin)}]

  set region [odb::dbRegion_create $block [$slice getName]_tw_stage]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $west $south $east $north
  set group [odb::dbGroup_create $region [$slice getName]_tw_stage]
  foreach inst $cells {
    $group addInst $inst
  }
  utl::info FLW 948 "[$slice getName]: [llength $cells] table-write stage cells fenced in\
    [microns $west] [microns $south] [microns $east] [microns $north]"
}

# The rest of the top's logic is held in the strip while the placer spreads
# it. Left free, the placer drew the counters toward their events, and about
# 1,600 of their flops filled the west and east channels and the channel
# between u_slice0 and u_slice1. The counters' event taps stay out of the
# strip, beside the slice pins or the stage that they sample.
set free {}
dict for {index events} $taps {
  dict for {event flop} $events {
    lappend free {*}[event_tap_cells $flop]
  }
}
set free [unique_by_name $free]

# The staging SRAMs join the group. The placer counts only the group's own
# fixed cells as taken inside a region: without them it spread cells over the
# SRAMs, legalization packed them against the SRAMs' pin edges at 90 to 107%
# over about 20 um, and global routing overflowed there.
lassign [core_box] core_x1 core_y1 core_x2
set region [odb::dbRegion_create $block strip]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [dbu $core_x1] [dbu $core_y1] [dbu $core_x2] [dbu $::env(STRIP_HEIGHT)]
set group [odb::dbGroup_create $region strip]
foreach ram [instances_of_master fakeram_256x64] {
  $group addInst $ram
}
set count 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
  if {![string match u_* [$inst getName]] || $inst in $free} continue
  $group addInst $inst
  incr count
}
utl::info FLW 949 "$count cells held in the strip, [llength $free] event tap cells kept out"

# The key and result taps are fixed beside the slice pin that they sample
# while the placer spreads the rest, which otherwise drew them toward the
# counters in the strip, 400 um from u_slice3's result pins.
source $::env(LEVEL_DIR)/clock_cells.tcl
fixed_spans
dict for {index events} $taps {
  set slice [find_macro "^u_slice$index\$"]
  dict for {event flop} $events {
    if {$event == 5} continue
    set box [[$slice findITerm [expr {$event == 0 ? "key_ready" : "res_valid"}]] getBBox]
    place_clock_cell $flop [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
