lassign [die_box] die_x1 die_y1 die_x2 die_y2
set record6 [find_macro {^u_record_read/u_record6/}]
set record6_top [microns [[$record6 getBBox] yMax]]
set west_end [microns [[[find_macro {^g_level.1.\.u_level/}] getBBox] xMin]]

# clock at the south end of the west edge, keys above it
place_edge_pins clk west 2.0 2.5 M4
place_edge_pins [ports_in_order key_addr key_tag key_family key_role key_valid key_ready] \
  west 5.0 [expr {$die_y2 - 1.0}] M4

# results at the north end of the east edge, above the IPv6 record
place_edge_pins [ports_in_order res_addr res_tag res_code res_hairpin res_valid] \
  east [expr {$record6_top + 2.0}] [expr {$die_y2 - 1.0}] M4

# table writes, reset and scan on the south edge, below the west end
place_edge_pins [ports_in_order rst_n tw_valid tw_hold tw_copy tw_swap tw_target tw_addr tw_data \
  scan_en scan_in scan_out] south 2.0 [expr {$west_end - 2.0}] M5

set missing [unplaced_ports]
if {[llength $missing]} {
  utl::error FLW 921 "ports without a place: $missing"
}
