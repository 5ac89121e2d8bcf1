source $::env(FLOW_DIR)/lib.tcl
read_db $::env(PICTURE_DB)

# Every picture is 1,600 pixels along the longer side of its area. The
# display options of one save_image stay set for the next in a session with
# the GUI, so every picture names each option that it changes.
proc save_picture {path area options} {
  lassign $area x1 y1 x2 y2
  set resolution [expr {max($x2 - $x1, $y2 - $y1) / 1600.0}]
  file delete $path
  save_image -area $area -resolution $resolution {*}$options $path
  if {![file exists $path] || [file size $path] == 0} {
    utl::error FLW 950 "no picture written to $path"
  }
  utl::info FLW 951 "picture $path"
}

# result repeaters and output buffers highlighted, where the level holds them
select -type Inst -name eco_repeater_* -highlight 1
select -type Inst -name output* -highlight 2
gui::clear_selections

# whole die without the supply grid and fill
set signals {}
foreach {option visible} {Layers/* true Nets/* true Nets/Power false Nets/Ground false Instances/* true Instances/Physical/* false} {
  lappend signals -display_option [list $option $visible]
}
save_picture $::env(PICTURE_NAME).png [die_box] $signals

# named areas in um (or the whole die), each with its own layers
if {[info exists ::env(PICTURE_WINDOWS)]} {
  foreach {name area layers} $::env(PICTURE_WINDOWS) {
    if {$area eq "die"} {
      set area [die_box]
    }
    set options $signals
    if {$layers ne "all"} {
      lappend options -display_option {Layers/* false}
      foreach layer $layers {
        lappend options -display_option [list Layers/$layer true]
      }
    }
    save_picture $::env(PICTURE_NAME)_$name.png $area $options
  }
}
