# The back-end stages read this file, which adds the clock tree and routing
# settings to those of synthesis, floorplan and placement.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# setup at SS and hold at FF, repaired together from the tree on
export CORNERS = SS FF
export SS_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FF_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The slice is timed alone 4 to 6 ps better in hold than flat in the top.
# A 20 ps margin left 7,972 endpoints to mend, mostly scan paths between
# leaves of the tree, and repair stopped at its buffer limit (RSZ-0060).
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 20

# Clock tree of SLVT buffers. Every register pays each tree stage, so the
# faster flavour cuts insertion and spread alike, and the tree's few hundred
# buffers are a small part of the 28% that SLVT may take. The strong root
# drives the long wire from the clock pin at the southwest corner, and
# clusters of 30 sinks, against the default 20, take one level out of the
# register tree.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_SL \
                  -root_buf BUFx24_ASAP7_75t_SL -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
                  -balance_levels
export PRE_CTS_TCL = $(LEVEL_DIR)/clock.tcl

# Timing is repaired in the hook after the tree, because the port budgets
# follow the registers' mean arrival only once the SDC is read again there.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/clock_repair.tcl
export SLICE_SDC = $(PROJECT_DIR)/constraints/eamt_slice.sdc

# routing
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route.tcl
