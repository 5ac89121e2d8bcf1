export PLACE_DENSITY = 0.50

# the top's own logic fills about a third of the strip and routes over open
# channels, so routability-driven placement only costs time
export GPL_ROUTABILITY_DRIVEN = 0

# Ports get the LVT BUFx4 that the slice's port budgets assume. The
# smallest buffer that the resizer finds is the delay cell HB1xp67, once the
# layout stages free the HB cells.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx4_ASAP7_75t_L

# No chain may end on a synchronizer's first stage, since the chain's last
# flop drives a port: the first run ended the pclk chain on the bridge's.
export SCAN_FIRST_STAGES = *u_sync/stage1*

# The top's clk flops are shared out behind the slice chains until those are
# as long as the top's own chain. The slice splits its scan flops into four
# chains of equal count, so its longest chain follows from its netlist.
SLICE_NETLIST ?= $(SLICE_VIEWS)/../6_final.v
export SLICE_CHAIN_FLOPS ?= $(shell awk '$$1 ~ /^SDFH/ {count++} END {print int((count + 3) / 4)}' $(SLICE_NETLIST))

export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/fences.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/after_global_place.tcl

# repair buffers join the supply nets
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/global_connect.tcl
