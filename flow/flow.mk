FLOW_MK_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_BUILD ?= build/flow
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
# the project's own OpenROAD scripts read it too, also with an empty environment
export FLOW_HOME

include $(FLOW_MK_DIR)/cells.mk

# the stock flow's targets for one level, with the list of cells not to use
orfs = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_MK_DIR)/$(1)/config.mk) \
	RESULTS_DIR=$(abspath $(FLOW_BUILD)/$(1)) \
	LOG_DIR=$(abspath $(FLOW_BUILD)/$(1)/logs) \
	REPORTS_DIR=$(abspath $(FLOW_BUILD)/$(1)/reports) \
	OBJECTS_DIR=$(abspath $(FLOW_BUILD)/$(1)/objects) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(or $(3),$(DONT_USE))' $(2)

# a stage runs again only when the content of its inputs changes. Its stamp
# holds a hash of their checksums, with their names taken relative to the
# checkout, so that a build folder copied to another checkout of the same
# commit stays up to date, and is rewritten only when that hash changes.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sed 's|  $(CURDIR)/|  |' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

include $(FLOW_MK_DIR)/rtl.mk

SLICE := $(FLOW_BUILD)/eamt_slice
TOP := $(FLOW_BUILD)/eamt_top
FLOW_LIBRARY := $(FLOW_MK_DIR)/settings.mk $(FLOW_MK_DIR)/rtl.mk $(FLOW_MK_DIR)/cells.mk

.PHONY: slice-synth slice-floorplan slice-place top-synth floorplan-check floorplan-check-bad \
	slice-place-check-bad slice-outline

# eamt_slice synthesis
$(SLICE)/synth.stamp: $(SLICE_RTL) constraints/eamt_slice.sdc $(FLOW_LIBRARY) \
		$(FLOW_MK_DIR)/eamt_slice/config.mk FORCE
	$(stamp)

$(SLICE)/1_synth.odb: $(SLICE)/synth.stamp
	$(call orfs,eamt_slice,do-yosys-canonicalize do-yosys do-1_synth,$(DONT_USE_SYNTH))
	cp $(SLICE)/1_2_yosys.v $(SLICE)/1_synth.v
	$(FLOW_MK_DIR)/count_cells.sh $(SLICE)/reports/synth_stat.txt eamt_slice > $(SLICE)/cells.txt
	cat $(SLICE)/cells.txt

slice-synth: $(SLICE)/1_synth.odb

# eamt_slice floorplan: outline, macros, scan flops, taps, power grid, pins
$(SLICE)/floorplan.stamp: $(SLICE)/synth.stamp $(FLOW_MK_DIR)/eamt_slice/floorplan.mk \
		$(FLOW_MK_DIR)/floorplan.tcl $(FLOW_MK_DIR)/lib.tcl $(FLOW_MK_DIR)/scan.tcl \
		$(addprefix $(FLOW_MK_DIR)/eamt_slice/,macros.tcl pins.tcl pdn.tcl) FORCE
	$(stamp)

$(SLICE)/2_floorplan.odb: $(SLICE)/floorplan.stamp | $(SLICE)/1_synth.odb
	$(call orfs,eamt_slice,run RUN_SCRIPT=$(abspath $(FLOW_MK_DIR)/floorplan.tcl) RUN_LOG_NAME_STEM=2_floorplan)
	cp constraints/eamt_slice.sdc $(SLICE)/2_floorplan.sdc

slice-floorplan: $(SLICE)/2_floorplan.odb

# eamt_slice placement: global placement, scan stitching, repair, detailed placement
$(SLICE)/place.stamp: $(SLICE)/floorplan.stamp $(FLOW_MK_DIR)/eamt_slice/place.mk \
		$(addprefix $(FLOW_MK_DIR)/eamt_slice/,result_registers.tcl stitch.tcl) $(FLOW_MK_DIR)/global_connect.tcl FORCE
	$(stamp)

$(SLICE)/3_place.odb: $(SLICE)/place.stamp | $(SLICE)/2_floorplan.odb
	$(call orfs,eamt_slice,do-place)

# checks of the placed slice, which fail the stage: constraints that match
# nothing, unconstrained endpoints, illegal placement or macros, supplies.
# also the placed timing and a picture.
SDC_CHECKED ?= constraints/eamt_slice.sdc

$(SLICE)/check.stamp: $(SLICE)/place.stamp $(FLOW_MK_DIR)/check_placed.tcl $(SDC_CHECKED) FORCE
	$(stamp)

$(SLICE)/3_place.checked: $(SLICE)/check.stamp | $(SLICE)/3_place.odb
	QT_QPA_PLATFORM=offscreen $(call orfs,eamt_slice,run RUN_SCRIPT=$(abspath $(FLOW_MK_DIR)/check_placed.tcl) \
		RUN_LOG_NAME_STEM=3_place_checks SDC_CHECKED=$(abspath $(SDC_CHECKED)))
	touch $@

slice-place: $(SLICE)/3_place.checked

# top synthesis, eamt_slice as a black box
$(TOP)/synth.stamp: $(ALL_RTL) constraints/eamt_top.sdc $(FLOW_LIBRARY) \
		$(FLOW_MK_DIR)/eamt_top/config.mk $(FLOW_MK_DIR)/eamt_top/canonicalize.tcl FORCE
	$(stamp)

$(TOP)/1_synth.v: $(TOP)/synth.stamp
	$(call orfs,eamt_top,do-yosys-canonicalize do-yosys,$(DONT_USE_SYNTH))
	cp $(TOP)/1_2_yosys.v $(TOP)/1_synth.v
	$(FLOW_MK_DIR)/count_cells.sh $(TOP)/reports/synth_stat.txt eamt_top > $(TOP)/cells.txt
	cat $(TOP)/cells.txt

top-synth: $(TOP)/1_synth.v

# the top's layout stages start from the synthesized netlist under its stock name
$(TOP)/1_2_yosys.v: $(TOP)/1_synth.v ;

# the placed slice against the floorplan and scan targets, and that check
# and the placed checks seen to fail on bad inputs
floorplan-check: slice-place
	openroad -no_init -exit scripts/check_floorplan.tcl

floorplan-check-bad: slice-place
	sh tests/check_floorplan_fails.sh

slice-place-check-bad: $(SLICE)/3_place.odb
	sh tests/check_placed_fails.sh

# the outline that gives 53% from the current synthesis, for floorplan.mk
slice-outline: $(SLICE)/1_synth.odb
	$(call orfs,eamt_slice,run RUN_SCRIPT=$(abspath $(FLOW_MK_DIR)/outline.tcl) RUN_LOG_NAME_STEM=outline)
