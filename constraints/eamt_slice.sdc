source /opt/signoff/sdc.tcl

# the sign-off modes are func and shift; the flow leaves the test controls
# free so that shift paths get hold repair too
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clk
set period 1000
if {$mode eq "shift"} {
  set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have a typical view only, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# test mode
if {$mode eq "func"} {
  # scan enable is held low in functional operation
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # scan shift holds scan enable high
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]
set inputs [get_ports {key_valid key_addr* key_family key_role key_tag* tw_* rst_n scan_en scan_in*}]
set outputs [all_outputs]

if {$mode eq "shift"} {
  # tester ports, 3 ns at the top plus the channel
  set_input_delay {*}$outside -max 3050 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 3050 $outputs
  set_output_delay {*}$outside -min 0 $outputs
} else {
  # Keys: 450 ps at the top in the base revision and 550 ps in the ECO
  # revision, plus 50 ps for the top's port buffer and the west channel. The
  # slice is frozen in the ECO revision, so it is closed against the larger.
  set_input_delay {*}$outside -max 600 [get_ports {key_valid key_addr* key_family key_role key_tag*}]
  set_input_delay {*}$outside -min 0 [get_ports {key_valid key_addr* key_family key_role key_tag*}]
  set_output_delay {*}$outside -max 450 [get_ports key_ready]
  set_output_delay {*}$outside -min 0 [get_ports key_ready]

  # Results: 400 ps at the top plus 50 ps for the channel and port buffer in
  # the base revision. In the ECO revision the 500 ps at the top, the route
  # to the north edge (200 ps) and the port buffer (50 ps) leave the slice
  # 750 ps outside, and the frozen slice is closed against that.
  set_output_delay {*}$outside -max 750 [get_ports res_*]
  set_output_delay {*}$outside -min 0 [get_ports res_*]

  # table-write bus and reset: a top register in the channel beside the slice,
  # about 60 ps clock to output and up to 240 ps of buffered wire along the south edge
  set_input_delay {*}$outside -max 300 [get_ports {tw_* rst_n}]
  set_input_delay {*}$outside -min 0 [get_ports {tw_* rst_n}]

  # scan: top ports, as the keys in the base revision
  set_input_delay {*}$outside -max 500 [get_ports {scan_en scan_in*}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
  set_output_delay {*}$outside -max 450 [get_ports scan_out*]
  set_output_delay {*}$outside -min 0 [get_ports scan_out*]
}
