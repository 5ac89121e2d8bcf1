# the floorplan places the pins; naming its pin script here keeps the stock
# pin placer from moving them
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl

# Port buffers are plain LVT buffers. Left to choose, the placer took the
# HB delay cells that the layout stages free for hold repair.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx4_ASAP7_75t_L

export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/stitch.tcl

export PRE_DETAIL_PLACE_TCL = $(LEVEL_DIR)/result_registers.tcl

# repair buffers join the supply nets
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/global_connect.tcl

# the placed checks report timing, so the stock per-stage reports are skipped
export SKIP_REPORT_METRICS = 1
