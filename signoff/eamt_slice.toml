include = ["signoff/eamt_slice.limits.toml", "signoff/eamt_slice.sources.toml"]
design = "designs/eamt_slice.json"

[files]
synth = "build/flow/eamt_slice/1_synth.v"
odb = "build/flow/eamt_slice/6_final.odb"
gds = "build/flow/eamt_slice/6_final.gds"

[[macro]]
name = "fakeram_256x64"
lib = "build/sram_libs/fakeram_256x64.lib"

[[macro]]
name = "fakeram7_256x32"
lib = "build/sram_libs/fakeram7_256x32.lib"

[[macro]]
name = "fakeram_256x128"
lib = "build/sram_libs/fakeram_256x128.lib"

# The fakeram Liberty gives every size the same clock energy, about 2.8 mW
# at 1 GHz. Power and IR drop count each SRAM at the requirements' figure
# instead: make sram-libs copies the Liberty without its internal power, and
# macro_mw adds the figure to what is left (leakage, and the read data
# nets' switching).
[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeram_256x128 = 3.5

[[mode]]
name = "func"
sdc = ["constraints/eamt_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eamt_slice.sdc"]

# port budgets, derived from the top's in the specification's Sizes and budgets
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.05]
output_ns = [0.0, 3.05]

[[timing.port]]
name = ["tw_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The slice is frozen in the ECO revision, so its keys and results are held
# to that revision's budgets, the larger in the specification's table.
[[timing.port]]
name = ["key_valid", "key_addr*", "key_family", "key_role", "key_tag*"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.75]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after synthesis"

