FLOW_BUILD ?= build/flow
POWER_SOURCES ?= signoff/eamt_slice.sources.toml
POWER_TOP_SOURCES ?= signoff/eamt_top.sources.toml

.PHONY: signoff signoff-eco handoff handoff-bad flat-timing flat-timing-bad outline-check outline-check-bad power-sources power-sources-bad \
	pictures

# every level to GDS, both sign-off runs and the own checks; takes hours
signoff:
	FLOW_BUILD=$(FLOW_BUILD) ECO_BUILD=$(ECO_BUILD) POWER_SOURCES=$(POWER_SOURCES) POWER_TOP_SOURCES=$(POWER_TOP_SOURCES) bash scripts/signoff_all.sh

# the ECO revision's steps again, on the base results of the last make signoff
signoff-eco:
	FLOW_BUILD=$(FLOW_BUILD) ECO_BUILD=$(ECO_BUILD) POWER_SOURCES=$(POWER_SOURCES) POWER_TOP_SOURCES=$(POWER_TOP_SOURCES) bash scripts/signoff_all.sh eco

# GDS, netlist, parasitics and constraints of both levels, the slice's LEF and Liberty
handoff:
	FLOW_BUILD=$(FLOW_BUILD) bash scripts/handoff.sh

handoff-bad:
	FLOW_BUILD=$(FLOW_BUILD) bash tests/handoff_fails.sh

# timing through the hierarchy from both sign-off runs' netlists and parasitics
flat-timing:
	bash scripts/flat_timing.sh

flat-timing-bad:
	bash tests/flat_timing_fails.sh

# the slice's starting utilization and the top's channels, on the sign-off layouts
outline-check:
	OUTLINE_DB=build/signoff/eamt_slice/layout/final.odb OUTLINE_START=$(FLOW_BUILD)/eamt_slice/2_floorplan.odb \
	  openroad -no_init -no_splash -exit scripts/outline_check.tcl
	OUTLINE_DB=build/signoff/eamt_top/layout/final.odb openroad -no_init -no_splash -exit scripts/outline_check.tcl

outline-check-bad:
	OUTLINE_START=$(FLOW_BUILD)/eamt_slice/2_floorplan.odb bash tests/outline_check_fails.sh

# the slice's feed points where the top's M7 straps cross its M6 pins, and the
# top's where the chip's M8 straps cross its M7 straps, for their sign-off
# configurations; the straps are laid in the top's floorplan
power-sources:
	POWER_TOP_DB=$(FLOW_BUILD)/eamt_top/2_floorplan.odb POWER_SLICE_DB=$(FLOW_BUILD)/eamt_slice/6_final.odb \
	  POWER_SOURCES=$(POWER_SOURCES) POWER_TOP_SOURCES=$(POWER_TOP_SOURCES) openroad -no_init -no_splash -exit scripts/power_sources.tcl

power-sources-bad:
	POWER_TOP_DB=$(FLOW_BUILD)/eamt_top/2_floorplan.odb POWER_SLICE_DB=$(FLOW_BUILD)/eamt_slice/6_final.odb \
	  bash tests/power_sources_fails.sh

# layout pictures of both revisions' routed levels. They run in a session with
# the GUI, which the highlights need, and -exit, without which a Tcl error
# leaves that session waiting. The ECO top also gets its result routes on M6
# and M7 and the result repeaters of the channel below u_slice3 beside the
# output buffers on M2 to M4.
PICTURES ?= build/pictures

picture = QT_QPA_PLATFORM=offscreen FLOW_DIR=$(abspath $(FLOW_MK_DIR)) PICTURE_DB=$(1) PICTURE_NAME=$(PICTURES)/$(2) \
	PICTURE_WINDOWS='$(3)' openroad -gui -exit -no_init -no_splash -threads $(NUM_CORES) $(FLOW_MK_DIR)/pictures.tcl \
	> $(PICTURES)/logs/$(2).log 2>&1 || { tail -20 $(PICTURES)/logs/$(2).log; exit 1; }

pictures:
	@mkdir -p $(PICTURES)/logs
	$(call picture,$(FLOW_BUILD)/eamt_slice/6_final.odb,eamt_slice_routed)
	$(call picture,$(FLOW_BUILD)/eamt_top/6_final.odb,eamt_top_routed)
	$(call picture,$(ECO_BUILD)/eamt_slice/6_final.odb,eamt_slice_eco)
	$(call picture,$(ECO_BUILD)/eamt_top/6_final.odb,eamt_top_eco,results die {M6 V6 M7} repeaters {190 410 210 450} {M2 V2 M3 V3 M4})
