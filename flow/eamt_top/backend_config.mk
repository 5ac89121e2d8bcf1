# The back-end stages read this file, which adds the clock tree and routing
# settings to those of synthesis, floorplan and placement.
include $(dir $(lastword $(MAKEFILE_LIST)))layout.mk

# setup at SS and hold at FF, each with the slice view of its corner
export CORNERS = SS FF
export SS_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FF_LIB_FILES = $(BC_NLDM_LIB_FILES) $(filter-out %_SS.lib,$(ADDITIONAL_LIBS)) \
                      $(SLICE_VIEWS)/eamt_slice_FF.lib

# Hold fell by about 13 ps from the tree's placement estimate to global
# route. The tree kept 20 ps for that while nothing repaired after it, and
# 2,145 of be1f964's 3,345 hold buffers then sat on shift links, whose hold
# slack is a register's clock to output less the spread of the clock.
# The repair after routing now works on the extracted wires, so the tree
# keeps 5 ps.
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 20

# The trunk, its branches and the taps are built in clock.tcl, which also
# names the nets below the taps for the tree builder. The whole tree is SLVT,
# like the slice's: the trunk's cells are shared by every path and add
# insertion without skew, and a tree of one threshold at both levels keeps
# the top's registers with the slice's at FF as at SS. Its few hundred cells
# are a small part of the 28% that SLVT may take.
export CLOCK_TRUNK_BUFFER = BUFx24_ASAP7_75t_SL
export CLOCK_TAP_BUFFER = BUFx16f_ASAP7_75t_SL
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_SL
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_SL
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 60

# the tree builder's spacing of buffers on its long branches, in um
export CTS_BUF_DISTANCE = 40
export PRE_CTS_TCL = $(LEVEL_DIR)/clock.tcl

# The top's registers are balanced against the slice's registers, which the
# clock reaches at the slice pin plus the slice's own insertion, read from
# the slice's views at each corner (clock_repair.tcl).

# the staging SRAMs' clock ahead of the registers', in ps
export SRAM_CLOCK_ADVANCE = 30

# Timing is repaired in the hook after the tree, once the SDC is read again
# with the built tree, so the port budgets follow the registers' mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/clock_repair.tcl
export TOP_SDC_FILE = $(PROJECT_DIR)/constraints/eamt_top.sdc

# Routing. A repair at global route went by that stage's estimate in
# be1f964, 214 ps to the slice pins against 301 to 316 ps extracted, since
# the detailed router left the trunk's guides, and it took 151 hold cells out
# of the key inputs. The trunk now follows its guides, so global route
# repairs the long nets of the table-write stages and the reset, whose
# placement repeaters were too weak (setup -151.9 ps at global route), and
# the repair after detailed routing takes what is left.
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route.tcl
export SKIP_INCREMENTAL_REPAIR = 0

# The routed slice's GDS joins the top's; the SRAMs stay empty cells of
# their abstracts, since the kit has no layout of them.
export SLICE_GDS ?= $(PROJECT_DIR)/build/flow/eamt_slice/6_final.gds
export ADDITIONAL_GDS += $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*
