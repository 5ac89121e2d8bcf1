# The floorplan leaves the routing layers unset, so they are set here for
# both routers: signals on M2 to M7, the clock on M4 to M7.
source $::env(FASTROUTE_TCL)

# The repair at global route buffers long nets. Free, the resizer took the
# delay cell HB1xp67 as their repeater, which put 392 ps into one stage, so
# the delay cells stay with the repair after the tree, which used them for
# hold.
set_dont_use [get_lib_cells */HB*]


# the vertical layers in the strips beside the slices
source [file join [file dirname [info script]] strips.tcl]
