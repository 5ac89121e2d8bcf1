# The ECO revision keeps every clock, mode, exception and budget of the base
# revision's constraints and only moves the key and result budgets, so it
# reads those constraints first and sets the two budgets again.
source [file join [file dirname [info script]] eamt_top.sdc]

if {$mode ne "shift"} {
  # keys 550 ps and results 500 ps; key ready and scan stay as in the base revision
  set eco_keys [get_ports {key*_valid key*_addr* key*_family key*_role key*_tag*}]
  set eco_results [get_ports {res*_valid res*_addr* res*_code* res*_tag* res*_hairpin}]
  set_input_delay {*}$core -max 550 $eco_keys
  set_input_delay {*}$core -min 0 $eco_keys
  set_output_delay {*}$core -max 500 $eco_results
  set_output_delay {*}$core -min 0 $eco_results
}
