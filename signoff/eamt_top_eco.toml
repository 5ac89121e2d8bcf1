include = ["signoff/eamt_top.limits.toml", "signoff/eamt_top.sources.toml"]
design = "design.json"
name = "eamt_top-$variant"

[vars]
variant = "eco"
base = "build/flow"
eco = "build/eco"
signoff = "build/signoff"

[files]
synth = "$base/eamt_top/1_synth.v"
odb = "$eco/eamt_top/6_final.odb"
gds = "$eco/eamt_top/6_final.gds"

[[macro]]
name = "fakeram_256x64"
lib = "build/sram_libs/fakeram_256x64.lib"

[[macro]]
name = "fakeram7_256x32"
lib = "build/sram_libs/fakeram7_256x32.lib"

[[macro]]
name = "fakeram_256x128"
lib = "build/sram_libs/fakeram_256x128.lib"

[[macro]]
name = "eamt_slice"
lef = "$eco/eamt_slice/final_views/eamt_slice.lef"
gds = "$eco/eamt_slice/6_final.gds"
lib = { slow = "$eco/eamt_slice/final_views/eamt_slice_SS.lib", fast = "$eco/eamt_slice/final_views/eamt_slice_FF.lib", typical = "$eco/eamt_slice/final_views/eamt_slice_TT.lib" }
report = "$signoff/eamt_slice-eco/report.json"

# The fakeram Liberty gives every size the same clock energy, about 2.8 mW
# at 1 GHz. Power and IR drop count each SRAM at the requirements' figure
# instead: make sram-libs copies the Liberty without its internal power, and
# macro_mw adds the figure to what is left (leakage, and the read data
# nets' switching). The top's own SRAMs are the two 256x64 staging SRAMs;
# the slices count with the power of their own sign-off runs, which count
# theirs the same way.
[power]
macro_mw.fakeram_256x64 = 2.0

[[mode]]
name = "func"
sdc = ["constraints/eamt_top_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eamt_top_eco.sdc"]

# The ECO revision's script moves the result pins and re-buffers their routes
# on the base revision's routed top. The clock tree, the slices and the outline
# are those of the base, and every other pin stays where it was.
[frozen]
start = "$base/eamt_top/6_final.odb"
keep = ["logic", "clock_tree", "outline", "pins"]
except = ["res*"]
reason = "the result pins move to the east half of the north edge, which is the change the ECO revision makes"

# ECO column of the specification's port budgets, tighter than the catch-all
[[timing.port]]
name = ["key*_valid", "key*_addr*", "key*_family", "key*_role", "key*_tag*"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["res*_valid", "res*_addr*", "res*_code*", "res*_tag*", "res*_hairpin"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after synthesis"

# clock-domain crossings of the bridge and the reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.sync1", "u_core_reset.sync2", "u_core_reset_pclk.sync1", "u_core_reset_pclk.sync2"]
reason = "rst_n enters each clock domain through its own two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.sync1", "u_apb_reset.sync2"]
reason = "presetn enters the pclk domain through a two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_apb.request", "u_core_reset_pclk.reset_out_n", "u_bridge_core.acknowledge", "u_bridge_core.in_service"]
reason = "the bridge's handshake: request and the APB half's view of the core reset go to clk, acknowledge and in_service back to pclk, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_apb.request_index", "u_bridge_apb.request_entry", "u_bridge_apb.request_length", "u_bridge_apb.request_write", "u_bridge_apb.request_word"]
reason = "the request payload is held while request is high and captured in clk by a clock gate enabled from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_core.return_error", "u_bridge_core.return_data"]
reason = "the return word is held while acknowledge is high and taken in pclk only once the synchronized acknowledge is seen"
