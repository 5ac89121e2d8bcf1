SLICE_FLOW := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# the back-end stages read layout.mk in place of config.mk
orfs_slice = $(call orfs,eamt_slice,DESIGN_CONFIG=$(abspath $(SLICE_FLOW)/layout.mk) $(1))

.PHONY: slice-cts slice-grt slice-route slice-final-views

# eamt_slice clock tree, with the macros on the register tree, and timing repair
$(SLICE)/cts.stamp: $(SLICE)/place.stamp constraints/eamt_slice.sdc $(FLOW_MK_DIR)/backend.tcl \
		$(addprefix $(SLICE_FLOW)/,layout.mk clock.tcl clock_repair.tcl) FORCE
	$(stamp)

$(SLICE)/4_cts.odb: $(SLICE)/cts.stamp | $(SLICE)/3_place.odb
	$(call orfs_slice,do-cts)

slice-cts: $(SLICE)/4_cts.odb

# global route, judged on its own before detailed routing
$(SLICE)/grt.stamp: $(SLICE)/cts.stamp $(SLICE_FLOW)/route.tcl FORCE
	$(stamp)

$(SLICE)/5_1_grt.odb: $(SLICE)/grt.stamp | $(SLICE)/4_cts.odb
	$(call orfs_slice,do-5_1_grt)
	grep -A12 "Final congestion report" $(SLICE)/logs/5_1_grt.log

slice-grt: $(SLICE)/5_1_grt.odb

# detailed route, fill cells, final database and netlist, GDS
$(SLICE)/6_final.gds: $(SLICE)/5_1_grt.odb $(addprefix $(SLICE_FLOW)/,net_names.tcl eco.tcl)
	$(call orfs_slice,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish)
	FLOW_DIR=$(abspath $(FLOW_MK_DIR)) FINAL_DB=$(SLICE)/6_final.odb \
	  openroad -no_init -exit $(SLICE_FLOW)/net_names.tcl > $(SLICE)/logs/6_net_names.log 2>&1 \
	  || { tail -20 $(SLICE)/logs/6_net_names.log; exit 1; }
	FLOW_DIR=$(abspath $(FLOW_MK_DIR)) FINAL_DB=$(SLICE)/6_final.odb FINAL_SPEF=$(SLICE)/6_final.spef \
	  SLICE_SDC=constraints/eamt_slice.sdc REPORTS_DIR=$(SLICE)/reports \
	  openroad -no_init -exit $(SLICE_FLOW)/eco.tcl > $(SLICE)/logs/6_eco.log 2>&1 \
	  || { tail -20 $(SLICE)/logs/6_eco.log; exit 1; }
	$(call orfs_slice,do-gds)
	$(PYTHON) scripts/gds_timestamps.py $@

# timing at both corners from the extracted parasitics, and pictures
$(SLICE)/reports/6_final_timing.rpt: $(SLICE)/6_final.gds $(addprefix $(SLICE_FLOW)/,final_timing.tcl picture.tcl)
	$(call orfs_slice,run RUN_SCRIPT=$(abspath $(SLICE_FLOW)/final_timing.tcl) RUN_LOG_NAME_STEM=6_final_timing)
	QT_QPA_PLATFORM=offscreen $(call orfs_slice,run RUN_SCRIPT=$(abspath $(SLICE_FLOW)/picture.tcl) \
		RUN_LOG_NAME_STEM=6_picture)

slice-route: $(SLICE)/reports/6_final_timing.rpt

# timing views of the routed slice for the top: LEF, and Liberty at each
# corner in a session of its own
SLICE_FINAL_VIEWS := $(SLICE)/final_views

$(SLICE_FINAL_VIEWS)/eamt_slice.lef: $(SLICE)/6_final.gds $(SLICE_FLOW)/views.tcl constraints/eamt_slice.sdc
	@mkdir -p $(@D)/logs
	for corner in SS FF TT; do \
	  VIEW_CORNER=$$corner SLICE_DB=$(SLICE)/6_final.odb SLICE_SPEF=$(SLICE)/6_final.spef \
	    SLICE_SDC=constraints/eamt_slice.sdc SLICE_VIEWS=$(@D) NUM_CORES=$(NUM_CORES) \
	    openroad -no_init -exit $(SLICE_FLOW)/views.tcl > $(@D)/logs/views_$$corner.log 2>&1 \
	    || { tail -20 $(@D)/logs/views_$$corner.log; exit 1; }; \
	done

slice-final-views: $(SLICE_FINAL_VIEWS)/eamt_slice.lef
