TOP_FLOW := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TOP_RESULTS ?= $(FLOW_BUILD)/eamt_top
# the routed slice's views; the placed slice's serve a top started early
SLICE_VIEWS ?= $(FLOW_BUILD)/eamt_slice/final_views
SLICE_PLACED_VIEWS ?= $(FLOW_BUILD)/eamt_slice/views
SLICE_PLACED ?= $(FLOW_BUILD)/eamt_slice/3_place.odb
TOP_SDC ?= constraints/eamt_top.sdc

# The top's layout stages run with layout.mk, which adds the slice abstract
# and the floorplan and placement settings to the synthesis settings.
orfs_top = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TOP_FLOW)/layout.mk) \
	SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) \
	RESULTS_DIR=$(abspath $(TOP_RESULTS)) \
	LOG_DIR=$(abspath $(TOP_RESULTS)/logs) \
	REPORTS_DIR=$(abspath $(TOP_RESULTS)/reports) \
	OBJECTS_DIR=$(abspath $(TOP_RESULTS)/objects) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' $(1)

.PHONY: slice-views top-floorplan top-place top-result-route

# slice abstract from the placed slice: LEF, and Liberty at each corner in a session of its own
$(SLICE_PLACED_VIEWS)/views.stamp: $(SLICE_PLACED) constraints/eamt_slice.sdc $(TOP_FLOW)/slice_views.tcl FORCE
	$(stamp)

$(SLICE_PLACED_VIEWS)/eamt_slice.lef: $(SLICE_PLACED_VIEWS)/views.stamp
	@mkdir -p $(SLICE_PLACED_VIEWS)/logs
	for corner in SS FF TT; do \
	  VIEW_CORNER=$$corner SLICE_PLACED=$(SLICE_PLACED) SLICE_SDC=constraints/eamt_slice.sdc \
	    SLICE_VIEWS=$(SLICE_PLACED_VIEWS) NUM_CORES=$(NUM_CORES) \
	    openroad -no_init -exit $(TOP_FLOW)/slice_views.tcl > $(SLICE_PLACED_VIEWS)/logs/views_$$corner.log 2>&1 \
	    || { tail -20 $(SLICE_PLACED_VIEWS)/logs/views_$$corner.log; exit 1; }; \
	done

slice-views: $(SLICE_PLACED_VIEWS)/eamt_slice.lef

# floorplan: slices, staging SRAMs, scan flops, taps, power grid, M7 reservation, pins
$(TOP_RESULTS)/floorplan.stamp: $(TOP_RESULTS)/1_2_yosys.v $(SLICE_VIEWS)/eamt_slice.lef $(SLICE_VIEWS)/eamt_slice_SS.lib \
		$(addprefix $(TOP_FLOW)/,layout.mk config.mk floorplan.mk macros.tcl pdn.tcl pins.tcl) \
		$(FLOW_MK_DIR)/floorplan.tcl $(FLOW_MK_DIR)/lib.tcl $(FLOW_MK_DIR)/scan.tcl $(FLOW_LIBRARY) FORCE
	$(stamp)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/floorplan.stamp
	$(call orfs_top,do-1_synth)
	$(call orfs_top,run RUN_SCRIPT=$(abspath $(FLOW_MK_DIR)/floorplan.tcl) RUN_LOG_NAME_STEM=2_floorplan)
	cp $(TOP_SDC) $(TOP_RESULTS)/2_floorplan.sdc

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

# global placement with the slice abstract, scan stitching behind the slice
# chains (which counts the slice's scan flops in its netlist), repair,
# detailed placement
$(TOP_RESULTS)/place.stamp: $(TOP_RESULTS)/floorplan.stamp $(SLICE_VIEWS)/../6_final.v \
		$(addprefix $(TOP_FLOW)/,place.mk fences.tcl after_global_place.tcl stitch.tcl clock_cells.tcl) \
		$(FLOW_MK_DIR)/global_connect.tcl $(FLOW_MK_DIR)/backend.tcl FORCE
	$(stamp)

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/place.stamp | $(TOP_RESULTS)/2_floorplan.odb
	$(call orfs_top,do-place)

# a picture, then the checks that fail the stage and the placed timing at SS in func
$(TOP_RESULTS)/check.stamp: $(TOP_RESULTS)/place.stamp $(TOP_FLOW)/picture.tcl $(FLOW_MK_DIR)/check_placed.tcl \
		$(TOP_SDC) FORCE
	$(stamp)

$(TOP_RESULTS)/3_place.checked: $(TOP_RESULTS)/check.stamp | $(TOP_RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen $(call orfs_top,run RUN_SCRIPT=$(abspath $(TOP_FLOW)/picture.tcl) \
		RUN_LOG_NAME_STEM=3_place_picture)
	QT_QPA_PLATFORM=offscreen $(call orfs_top,run RUN_SCRIPT=$(abspath $(FLOW_MK_DIR)/check_placed.tcl) \
		RUN_LOG_NAME_STEM=3_place_checks SDC_CHECKED=$(abspath $(TOP_SDC)))
	touch $@

top-place: $(TOP_RESULTS)/3_place.checked

# the ECO revision's result route, studied on a copy of the placed top, or of
# the routed top with RESULT_ROUTE_START=6_final
RESULT_ROUTE_START ?= 3_place

top-result-route: $(TOP_RESULTS)/$(RESULT_ROUTE_START).odb
	FLOW_DIR=$(abspath $(FLOW_MK_DIR)) TOP_RESULTS=$(TOP_RESULTS) SLICE_VIEWS=$(SLICE_VIEWS) TOP_SDC=$(TOP_SDC) \
	  RESULT_ROUTE_START=$(RESULT_ROUTE_START) NUM_CORES=$(NUM_CORES) \
	  openroad -no_init -exit $(TOP_FLOW)/result_route.tcl > $(TOP_RESULTS)/logs/result_route_$(RESULT_ROUTE_START).log 2>&1 \
	  || { tail -20 $(TOP_RESULTS)/logs/result_route_$(RESULT_ROUTE_START).log; exit 1; }
	cat $(TOP_RESULTS)/reports/result_route_$(RESULT_ROUTE_START).txt
