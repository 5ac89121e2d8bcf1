TOP_BACKEND := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

SLICE_CLOCK_TREE ?= $(FLOW_BUILD)/eamt_slice/4_cts.odb
SLICE_CLOCK_VIEWS ?= $(TOP_RESULTS)/slice_clock_views

# The back-end stages read backend_config.mk in place of layout.mk, and the
# routed slice's views. A top started before the slice is routed takes views
# of the slice's clock tree database instead (top-clock-views, then
# SLICE_VIEWS=$(SLICE_CLOCK_VIEWS)): the placed slice's view loads its clock
# pin with the whole unbuffered clock net (2.3 pF), which no tap can drive.
orfs_top_backend = $(call orfs_top,DESIGN_CONFIG=$(abspath $(TOP_BACKEND)/backend_config.mk) \
	SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) $(1))

.PHONY: top-clock-views top-cts top-grt top-drt top-route-repair top-route

# slice views at SS and FF from the slice's clock tree, each corner in a session of its own
$(SLICE_CLOCK_VIEWS)/views.stamp: $(SLICE_CLOCK_TREE) constraints/eamt_slice.sdc \
		$(addprefix $(TOP_FLOW)/,slice_views.tcl slice_clock_views.tcl) FORCE
	$(stamp)

$(SLICE_CLOCK_VIEWS)/eamt_slice_FF.lib: $(SLICE_CLOCK_VIEWS)/views.stamp
	@mkdir -p $(SLICE_CLOCK_VIEWS)/logs
	for corner in SS FF; do \
	  VIEW_CORNER=$$corner SLICE_PLACED=$(SLICE_CLOCK_TREE) SLICE_SDC=constraints/eamt_slice.sdc \
	    SLICE_VIEWS=$(SLICE_CLOCK_VIEWS) NUM_CORES=$(NUM_CORES) \
	    FLOW_DIR=$(abspath $(FLOW_MK_DIR)) \
	    openroad -no_init -exit $(TOP_FLOW)/slice_clock_views.tcl > $(SLICE_CLOCK_VIEWS)/logs/views_$$corner.log 2>&1 \
	    || { tail -20 $(SLICE_CLOCK_VIEWS)/logs/views_$$corner.log; exit 1; }; \
	done

top-clock-views: $(SLICE_CLOCK_VIEWS)/eamt_slice_FF.lib

# clock trunk, branches and taps, the trees below the taps, balance against
# the slices, then timing repair
$(TOP_RESULTS)/cts.stamp: $(TOP_RESULTS)/place.stamp $(TOP_SDC) $(FLOW_MK_DIR)/backend.tcl \
		$(addprefix $(SLICE_VIEWS)/,eamt_slice.lef eamt_slice_SS.lib eamt_slice_FF.lib) \
		$(addprefix $(TOP_BACKEND)/,backend_config.mk clock.tcl clock_cells.tcl clock_repair.tcl) FORCE
	$(stamp)

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/cts.stamp | $(TOP_RESULTS)/3_place.odb
	$(call orfs_top_backend,do-cts)
	cat $(TOP_RESULTS)/reports/4_clock_balance.rpt

top-cts: $(TOP_RESULTS)/4_cts.odb

# global route, judged on its own before detailed routing
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(addprefix $(TOP_BACKEND)/,route.tcl strips.tcl)
	$(call orfs_top_backend,do-5_1_grt)
	grep -A12 "Final congestion report" $(TOP_RESULTS)/logs/5_1_grt.log

top-grt: $(TOP_RESULTS)/5_1_grt.odb

# detailed route
$(TOP_RESULTS)/5_2_route_drt.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(call orfs_top_backend,do-5_2_route)
	mv $(TOP_RESULTS)/5_2_route.odb $@

top-drt: $(TOP_RESULTS)/5_2_route_drt.odb

# repair on the routed database with extracted parasitics, then incremental
# global routing of the nets that it changed and detailed routing again
$(TOP_RESULTS)/5_2_route_repaired.odb: $(TOP_RESULTS)/5_2_route_drt.odb $(addprefix $(TOP_BACKEND)/,route_repair.tcl route_extract.tcl route.tcl strips.tcl)
	$(call orfs_top_backend,run RUN_SCRIPT=$(abspath $(TOP_BACKEND)/route_repair.tcl) RUN_LOG_NAME_STEM=5_2_route_repair)
	grep "FLW-0980\|detailed route:\|repair after routing:" $(TOP_RESULTS)/logs/5_2_route_repair.log

# threshold swaps on what the new wires left, without changing a wire
$(TOP_RESULTS)/5_2_route.odb: $(TOP_RESULTS)/5_2_route_repaired.odb $(TOP_BACKEND)/route_swap.tcl
	$(call orfs_top_backend,run RUN_SCRIPT=$(abspath $(TOP_BACKEND)/route_swap.tcl) RUN_LOG_NAME_STEM=5_2_route_swap)
	grep "FLW-0981\|FLW-0952\|FLW-0989\|FLW-0990\|repair after routing:\|threshold swaps:\|stronger drivers:" $(TOP_RESULTS)/logs/5_2_route_swap.log

top-route-repair: $(TOP_RESULTS)/5_2_route.odb

# fill cells, final database, netlist and parasitics, GDS
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_2_route.odb
	$(call orfs_top_backend,do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds)
	$(PYTHON) scripts/gds_timestamps.py $@

# timing at both corners from the extracted parasitics, and pictures
$(TOP_RESULTS)/reports/6_final_timing.rpt: $(TOP_RESULTS)/6_final.gds \
		$(addprefix $(TOP_BACKEND)/,final_timing.tcl final_picture.tcl)
	$(call orfs_top_backend,run RUN_SCRIPT=$(abspath $(TOP_BACKEND)/final_timing.tcl) RUN_LOG_NAME_STEM=6_final_timing)
	QT_QPA_PLATFORM=offscreen $(call orfs_top_backend,run RUN_SCRIPT=$(abspath $(TOP_BACKEND)/final_picture.tcl) \
		RUN_LOG_NAME_STEM=6_picture)

top-route: $(TOP_RESULTS)/reports/6_final_timing.rpt
