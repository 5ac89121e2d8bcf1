add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails on M1 and M2, M5 straps over the whole slice, M6 straps as the
# slice's supply pins. At a 10.8 um M5 pitch the first routed slice dropped
# 1.07% on VDD and 1.13% on VSS beside the result port buffers, against 1%.
# At 5.4 um it dropped 1.04% and 1.00% at a clock buffer in the channel
# between two SRAMs, 4 um from the channel's only strap pair, so the straps
# are as dense as over the SRAMs and every channel gets several pairs.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: their M4 supply pins, joined by M5 straps four times denser than the core's
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x32 fakeram_256x128} \
  -halo [lrepeat 4 $::env(SRAM_HALO)]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
