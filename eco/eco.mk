ECO_MK_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ECO_BUILD ?= build/eco
# the base revision's routed databases and the sign-off runs that extracted them
ECO_BASE ?= $(FLOW_BUILD)
ECO_BASE_SIGNOFF ?= build/signoff
# the base top's extracted parasitics (SS, FF, TT): those of its sign-off run,
# or of a run of the sign-off command's parasitics check alone, which writes
# the same files and lets the ECO start before the whole sign-off run ends
ECO_TOP_PARASITICS ?= $(ECO_BASE_SIGNOFF)/eamt_top/parasitics
ECO_SIGNOFF ?= build/signoff
ECO_SLICE := $(ECO_BUILD)/eamt_slice
ECO_SRAM_LIBS := fakeram_256x64.lib fakeram7_256x32.lib fakeram_256x128.lib
ECO_TOP := $(ECO_BUILD)/eamt_top

eco_script = FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(abspath $(FLOW_MK_DIR)) NUM_CORES=$(NUM_CORES) \
	ECO_RESULTS=$(abspath $(strip $(1))) ECO_START=$(abspath $(strip $(2))) ECO_PARASITICS=$(abspath $(strip $(3))) $(strip $(4)) \
	openroad -no_init -exit $(strip $(5)) > $(strip $(1))/logs/eco.log 2>&1 || { tail -20 $(strip $(1))/logs/eco.log; exit 1; }

# worst slack of the key and result paths at SS and FF from a routed database
# and its extracted parasitics
eco_slack = FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(abspath $(FLOW_MK_DIR)) NUM_CORES=$(NUM_CORES) \
	ECO_LEVEL=$(strip $(2)) ECO_DB=$(strip $(3)) ECO_SPEF=$(strip $(4)) ECO_SDC=$(strip $(5)) ECO_STAGE=$(strip $(6)) ECO_REPORT=$(strip $(1)) \
	ECO_SLICE_VIEWS=$(abspath $(ECO_SLICE)/final_views) \
	openroad -no_init -exit $(ECO_MK_DIR)/slack.tcl > $(1:.txt=.log) 2>&1 || { tail -20 $(1:.txt=.log); exit 1; }

# both routers after the edits (on the whole level, or in the held mode on the
# changed nets of a scratch block whose wires are then spliced into the ECO
# database), fill, database, netlist and parasitics
eco_route = FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(abspath $(FLOW_MK_DIR)) NUM_CORES=$(NUM_CORES) \
	ECO_RESULTS=$(abspath $(strip $(1))) ECO_TOP_LAYER=$(strip $(2)) ECO_LAYER_ADJUSTMENTS='$(strip $(3))' $(strip $(4)) \
	openroad -no_init -exit $(ECO_MK_DIR)/route.tcl > $(strip $(1))/logs/route.log 2>&1 || { tail -20 $(strip $(1))/logs/route.log; exit 1; }; \
	if [ -f $(strip $(1))/eco_wires.txt ]; then FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(abspath $(FLOW_MK_DIR)) NUM_CORES=$(NUM_CORES) ECO_RESULTS=$(abspath $(strip $(1))) \
	openroad -no_init -exit $(ECO_MK_DIR)/splice.tcl > $(strip $(1))/logs/splice.log 2>&1 || { tail -20 $(strip $(1))/logs/splice.log; exit 1; }; \
	$(call eco_check_rounds,$(1),ECO_TOP_LAYER=$(strip $(2)) ECO_LAYER_ADJUSTMENTS='$(strip $(3))' $(4)); fi; \
	if [ -f $(strip $(1))/eco_routed.odb ]; then FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(abspath $(FLOW_MK_DIR)) NUM_CORES=$(NUM_CORES) ECO_RESULTS=$(abspath $(strip $(1))) $(strip $(4)) \
	openroad -no_init -exit $(ECO_MK_DIR)/finish.tcl > $(strip $(1))/logs/finish.log 2>&1 || { tail -20 $(strip $(1))/logs/finish.log; exit 1; }; fi

# the router's rule check on the spliced database, and up to ECO_CHECK_ROUNDS
# more scratch rounds for the nets at markers between new and held wires
ECO_CHECK_ROUNDS ?= 3
eco_env = FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(abspath $(FLOW_MK_DIR)) NUM_CORES=$(NUM_CORES) ECO_RESULTS=$(abspath $(strip $(1)))
eco_check_rounds = wires=$(abspath $(strip $(1)))/eco_wires.txt; \
	for round in $$(seq 1 $$(($(ECO_CHECK_ROUNDS) + 1))); do \
	  $(call eco_env,$(1)) ECO_CHECK_ROUND=$$round ECO_WIRES=$$wires openroad -no_init -exit $(ECO_MK_DIR)/route_check.tcl \
	    > $(strip $(1))/logs/check_$$round.log 2>&1 || { tail -20 $(strip $(1))/logs/check_$$round.log; exit 1; }; \
	  cat $(strip $(1))/reports/eco_check_$$round.txt; \
	  [ -f $(strip $(1))/eco_reroute.odb ] || break; \
	  [ $$round -le $(ECO_CHECK_ROUNDS) ] || { echo "rule-check markers left after $(ECO_CHECK_ROUNDS) more rounds"; rm $(strip $(1))/eco_reroute.odb; break; }; \
	  wires=$(abspath $(strip $(1)))/eco_wires_$$((round + 1)).txt; \
	  $(call eco_env,$(1)) $(strip $(2)) ECO_ROUTE_INPUT=$(abspath $(strip $(1)))/eco_reroute.odb ECO_WIRES=$$wires \
	    ECO_ROUTE_BOXES=$(abspath $(strip $(1)))/eco_reroute_boxes.txt openroad -no_init -exit $(ECO_MK_DIR)/route.tcl \
	    > $(strip $(1))/logs/route_$$((round + 1)).log 2>&1 || { tail -20 $(strip $(1))/logs/route_$$((round + 1)).log; exit 1; }; \
	  $(call eco_env,$(1)) ECO_SPLICE_BASE=$(abspath $(strip $(1)))/eco_routed.odb ECO_WIRES=$$wires openroad -no_init -exit $(ECO_MK_DIR)/splice.tcl \
	    > $(strip $(1))/logs/splice_$$((round + 1)).log 2>&1 || { tail -20 $(strip $(1))/logs/splice_$$((round + 1)).log; exit 1; }; \
	done

# threshold swaps for the last hold misses on the routed and extracted ECO
# database, which change no wire
eco_hold_swap = FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(abspath $(FLOW_MK_DIR)) NUM_CORES=$(NUM_CORES) \
	ECO_RESULTS=$(abspath $(strip $(1))) ECO_SDC=constraints/eamt_top_eco.sdc ECO_SLICE_VIEWS=$(abspath $(ECO_SLICE)/final_views) \
	openroad -no_init -exit $(ECO_MK_DIR)/eamt_top/hold_swap.tcl > $(strip $(1))/logs/hold_swap.log 2>&1 \
	|| { tail -20 $(strip $(1))/logs/hold_swap.log; exit 1; }; grep "FLW-099[58]\|^before\|^after" $(strip $(1))/logs/hold_swap.log

# the stock GDS step on an ECO folder, with the level's layout settings
eco_gds = $(call orfs,$(1),DESIGN_CONFIG=$(abspath $(FLOW_MK_DIR)/$(1)/$(2)) RESULTS_DIR=$(abspath $(3)) \
	LOG_DIR=$(abspath $(3)/logs) REPORTS_DIR=$(abspath $(3)/reports) OBJECTS_DIR=$(abspath $(3)/objects) $(4) do-gds)

.PHONY: eco eco-slice eco-top eco-top-grt eco-count eco-count-bad eco-signoff flat-timing-eco

eco: eco-slice eco-top

# slice: repair to the ECO budgets on the routed slice, route, fill, GDS, then
# its LEF and Liberty at each corner in a session of its own
$(ECO_SLICE)/6_final.odb: $(ECO_BASE)/eamt_slice/6_final.odb constraints/eamt_slice.sdc \
		$(addprefix $(ECO_MK_DIR)/,common.tcl slack.tcl route.tcl finish.tcl eamt_slice/eco.tcl)
	@mkdir -p $(@D)/logs $(@D)/reports
	rm -f $(@D)/eco_placed.odb $@
	$(call eco_slack,$(@D)/reports/slack_base.txt,eamt_slice,$<,$(ECO_BASE_SIGNOFF)/eamt_slice/parasitics/%CORNER%.spef,\
		constraints/eamt_slice.sdc,base)
	$(call eco_script,$(@D),$<,$(ECO_BASE_SIGNOFF)/eamt_slice/parasitics,\
		ECO_SDC=constraints/eamt_slice.sdc,$(ECO_MK_DIR)/eamt_slice/eco.tcl)
	if [ -f $(@D)/eco_placed.odb ]; then $(call eco_route,$(@D),M6,M2 0.5 M3 0.35,ECO_LEVEL=eamt_slice \
		ECO_SDC=constraints/eamt_slice.sdc ECO_LIBRARIES='$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,$(ECO_SRAM_LIBS))'); fi
	$(call eco_slack,$(@D)/reports/slack_eco.txt,eamt_slice,$@,$(@D)/6_final.spef,constraints/eamt_slice.sdc,ECO)
	grep -h "^base\|^ECO\|^c" $(@D)/reports/slack_base.txt $(@D)/reports/slack_eco.txt $(@D)/reports/eco_cells.txt

$(ECO_SLICE)/6_final.gds: $(ECO_SLICE)/6_final.odb
	$(call eco_gds,eamt_slice,layout.mk,$(ECO_SLICE))
	$(PYTHON) scripts/gds_timestamps.py $@

$(ECO_SLICE)/final_views/eamt_slice.lef: $(ECO_SLICE)/6_final.gds $(FLOW_MK_DIR)/eamt_slice/views.tcl constraints/eamt_slice.sdc
	@mkdir -p $(@D)/logs
	for corner in SS FF TT; do \
	  VIEW_CORNER=$$corner SLICE_DB=$(ECO_SLICE)/6_final.odb SLICE_SPEF=$(ECO_SLICE)/6_final.spef \
	    SLICE_SDC=constraints/eamt_slice.sdc SLICE_VIEWS=$(@D) NUM_CORES=$(NUM_CORES) \
	    openroad -no_init -exit $(FLOW_MK_DIR)/eamt_slice/views.tcl > $(@D)/logs/views_$$corner.log 2>&1 \
	    || { tail -20 $(@D)/logs/views_$$corner.log; exit 1; }; \
	done

eco-slice: $(ECO_SLICE)/final_views/eamt_slice.lef

# top: result pins to the north edge, LVT repeaters on the kept M7 tracks,
# repair to the ECO budgets with the ECO slice's views, route, fill, GDS
ECO_TOP_INPUTS := $(ECO_BASE)/eamt_top/6_final.odb $(ECO_SLICE)/final_views/eamt_slice.lef \
	constraints/eamt_top.sdc constraints/eamt_top_eco.sdc $(FLOW_MK_DIR)/lib.tcl \
	$(addprefix $(ECO_MK_DIR)/,common.tcl slack.tcl route.tcl splice.tcl route_check.tcl finish.tcl eamt_top/eco.tcl eamt_top/hold_swap.tcl)
eco_top_script = $(call eco_script,$(1),$(ECO_BASE)/eamt_top/6_final.odb,$(ECO_TOP_PARASITICS),\
	ECO_SDC=constraints/eamt_top_eco.sdc ECO_SLICE_VIEWS=$(abspath $(ECO_SLICE)/final_views),$(ECO_MK_DIR)/eamt_top/eco.tcl)
eco_top_route = $(call eco_route,$(1),M7,,ECO_LEVEL=eamt_top ECO_ROUTE_MODE=held ECO_GAP_BLOCKAGES=1 ECO_HELD_KEEPOUT=1 ECO_SLICE_LEF=$(abspath $(ECO_SLICE)/final_views)/eamt_slice.lef \
	ECO_SDC=constraints/eamt_top_eco.sdc \
	ECO_LIBRARIES='$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(abspath $(ECO_SLICE)/final_views)/eamt_slice_%CORNER%.lib' $(2))

$(ECO_TOP)/6_final.odb: $(ECO_TOP_INPUTS)
	@mkdir -p $(@D)/logs $(@D)/reports
	$(call eco_slack,$(@D)/reports/slack_base.txt,eamt_top,$<,$(ECO_TOP_PARASITICS)/%CORNER%.spef,\
		constraints/eamt_top_eco.sdc,base)
	$(call eco_top_script,$(@D))
	$(call eco_top_route,$(@D))
	$(call eco_hold_swap,$(@D))
	$(call eco_slack,$(@D)/reports/slack_eco.txt,eamt_top,$@,$(@D)/6_final.spef,constraints/eamt_top_eco.sdc,ECO)
	grep -h "^base\|^ECO\|^c\|^u_\|^M7" $(@D)/reports/slack_base.txt $(@D)/reports/slack_eco.txt $(@D)/reports/eco_cells.txt

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.odb $(ECO_SLICE)/6_final.gds
	$(call eco_gds,eamt_top,backend_config.mk,$(ECO_TOP),SLICE_VIEWS=$(abspath $(ECO_SLICE)/final_views) \
		SLICE_GDS=$(abspath $(ECO_SLICE)/6_final.gds))
	$(PYTHON) scripts/gds_timestamps.py $@

eco-top: $(ECO_TOP)/6_final.gds

# the same top ECO stopped after global routing, to judge it before detailed routing
eco-top-grt: $(ECO_TOP_INPUTS)
	@mkdir -p $(ECO_BUILD)/eamt_top_grt/logs $(ECO_BUILD)/eamt_top_grt/reports
	$(call eco_top_script,$(ECO_BUILD)/eamt_top_grt)
	$(call eco_top_route,$(ECO_BUILD)/eamt_top_grt,ECO_STOP=global_route)
	cat $(ECO_BUILD)/eamt_top_grt/reports/eco_global_route.txt

# changed standard cells against each level's allowance, flops and macros unchanged
eco-count:
	bash scripts/eco_count.sh $(ECO_BASE)/eamt_slice/6_final.odb $(ECO_SLICE)/6_final.odb 2
	bash scripts/eco_count.sh $(ECO_BASE)/eamt_top/6_final.odb $(ECO_TOP)/6_final.odb 10

eco-count-bad:
	bash tests/eco_count_fails.sh $(ECO_BASE)/eamt_slice/6_final.odb

# sign-off of the ECO revision, the slice first, since the top reads its run
ECO_SIGNOFF_VARS = -D base=$(ECO_BASE) -D eco=$(ECO_BUILD) -D signoff=$(ECO_SIGNOFF)

eco-signoff:
	signoff run signoff/eamt_slice_eco.toml $(ECO_SIGNOFF_VARS) --out $(ECO_SIGNOFF)/eamt_slice-eco
	signoff run signoff/eamt_top_eco.toml $(ECO_SIGNOFF_VARS) --out $(ECO_SIGNOFF)/eamt_top-eco

# timing through the hierarchy of the ECO revision
flat-timing-eco:
	FLAT_TOP=$(ECO_SIGNOFF)/eamt_top-eco FLAT_SLICE=$(ECO_SIGNOFF)/eamt_slice-eco FLAT_SDC=constraints/eamt_top_eco.sdc \
	  FLAT_OUT=$(abspath build/checks/flat_timing_eco) bash scripts/flat_timing.sh
