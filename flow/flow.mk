FLOW_BUILD := build/flow
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

SBC_RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SBC_VIEWS := $(FLOW_BUILD)/views
export SBC_RTL_FILES SBC_VIEWS FLOW_BUILD FLOW_HOME PDK_ROOT
export TMPDIR := /tmp

OPENROAD_RUN := openroad -threads $(THREADS) -no_init -exit
CONSTRAINTS := $(wildcard constraints/*.sdc)
# the layout reads the flow SDC and the two files that it sources; the
# sign-off modes' SDC files enter only the timing reports and the views
FLOW_CONSTRAINTS := constraints/shrew_sbc_flow.sdc constraints/shrew_sbc_clocks.sdc constraints/shrew_sbc_ports.sdc

.PHONY: sram-views synth floorplan gplace place picture check-floorplan check-placed check-floorplan-bad FORCE
FORCE:

# a stage runs again only when the hash of its inputs changes, and the hash
# file keeps its date while the content stays the same
define input_hash
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(filter-out FORCE,$^) | sed 's/ .*//' | sha256sum > $$new; \
	  cmp -s $$new $@ && rm -f $$new || mv $$new $@
endef

# run-time sram views
VIEW_FILES := $(foreach sram,$(SRAMS),$(SBC_VIEWS)/$(sram).lef $(SBC_VIEWS)/$(sram).lib)
sram-views: $(VIEW_FILES)

# the kit's 0.04 ns limit on the address and mask pins is below any driver's
# slew, and the library's default of 0.5 ns then holds for them
$(SBC_VIEWS)/%.lib: $(SRAM_KIT)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# the kit's lef has no antenna data, so the router would leave the inputs
# unprotected
$(SBC_VIEWS)/%.lef: $(SRAM_KIT)/lef/%.lef
	@mkdir -p $(@D)
	awk '/^ *PIN /{pin=1} /^ *END /{pin=0} {print} pin && /DIRECTION INPUT/{print "      ANTENNAGATEAREA 0.06 ;"}' $< > $@

# synthesis in ORFS, one job at a time: its rule for 1_2_yosys.v and
# 1_2_yosys.sdc names both files without grouping them, so under make -j it
# runs two syntheses into one folder, and one of them failed on a memory dump
# that the other was writing
SYNTH_DIR := $(FLOW_BUILD)/synth
ORFS := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(SYNTH_DIR)) RESULTS_DIR=$(abspath $(SYNTH_DIR)) \
	LOG_DIR=$(abspath $(SYNTH_DIR)/logs) REPORTS_DIR=$(abspath $(SYNTH_DIR)/reports) \
	OBJECTS_DIR=$(abspath $(SYNTH_DIR)/objects) NUM_CORES=$(THREADS)

$(SYNTH_DIR)/inputs.sha: $(SBC_RTL_FILES) flow/config.mk flow/synth.tcl $(FLOW_CONSTRAINTS) $(VIEW_FILES) FORCE
	$(call input_hash)

$(SYNTH_DIR)/shrew_sbc.v: $(SYNTH_DIR)/inputs.sha
	@test -n "$(SBC_RTL_FILES)" || { echo "no RTL files in design.json"; exit 1; }
	rm -f $(SYNTH_DIR)/1_* $(SYNTH_DIR)/clock_period.txt
	$(ORFS) synth > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	cp $(SYNTH_DIR)/1_2_yosys.v $@

synth: $(SYNTH_DIR)/shrew_sbc.v

# own stages in openroad, each from the database of the one before
STAGE_INPUTS := flow/open.tcl flow/repair.tcl $(FLOW_CONSTRAINTS) $(VIEW_FILES)

# stage, script, previous stage; STAGE_THREADS_<stage> pins a stage's thread
# count apart from THREADS
define stage
$(FLOW_BUILD)/$(1).sha: flow/$(2).tcl $(STAGE_INPUTS) $(3).sha FORCE
	$$(call input_hash)

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).sha | $(3).odb
	@mkdir -p $(FLOW_BUILD)/logs
	STAGE_NAME=$(1) STAGE_FROM=$(notdir $(3)) openroad -threads $$(or $$(STAGE_THREADS_$(1)),$$(THREADS)) -no_init -exit flow/$(2).tcl > $(FLOW_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(FLOW_BUILD)/logs/$(1).log; exit 1; }
endef

$(SYNTH_DIR)/1_synth.odb: $(SYNTH_DIR)/shrew_sbc.v
$(SYNTH_DIR)/1_synth.sha: $(SYNTH_DIR)/shrew_sbc.v
	$(call input_hash)

$(eval $(call stage,2_1_floorplan,floorplan,$(SYNTH_DIR)/1_synth))
$(eval $(call stage,2_2_macros,macros,$(FLOW_BUILD)/2_1_floorplan))
$(eval $(call stage,2_3_pins,pins,$(FLOW_BUILD)/2_2_macros))
$(eval $(call stage,2_4_taps,taps,$(FLOW_BUILD)/2_3_pins))
$(eval $(call stage,2_5_pdn,pdn,$(FLOW_BUILD)/2_4_taps))
$(eval $(call stage,2_6_scan,scan,$(FLOW_BUILD)/2_5_pdn))
$(eval $(call stage,3_1_gplace,gplace,$(FLOW_BUILD)/2_6_scan))
$(eval $(call stage,3_2_stitch,stitch,$(FLOW_BUILD)/3_1_gplace))
$(eval $(call stage,3_3_resize,resize,$(FLOW_BUILD)/3_2_stitch))
$(eval $(call stage,3_4_place,dplace,$(FLOW_BUILD)/3_3_resize))

floorplan: $(FLOW_BUILD)/2_6_scan.odb
gplace: $(FLOW_BUILD)/3_2_stitch.odb
place: $(FLOW_BUILD)/3_4_place.odb

# cell density of the placed design, the tracker in red
picture: $(FLOW_BUILD)/placed.png
$(FLOW_BUILD)/placed.png: $(FLOW_BUILD)/3_4_place.odb flow/picture.tcl
	$(OPENROAD_RUN) flow/picture.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1 || { tail -5 $(FLOW_BUILD)/logs/picture.log; exit 1; }

# floorplan and scan targets on the placed design, and once on a bad case
# cells are held clear of the macros only once they are legalized
check-floorplan: $(FLOW_BUILD)/3_2_stitch.odb
	CHECK_DB=$< $(OPENROAD_RUN) scripts/check_floorplan.tcl

check-placed: $(FLOW_BUILD)/3_4_place.odb
	CHECK_DB=$< CHECK_LEGAL=1 $(OPENROAD_RUN) scripts/check_floorplan.tcl

# each case names on its first line the check that it must fail
check-floorplan-bad: $(FLOW_BUILD)/3_2_stitch.odb
	@for case in tests/cases/floorplan_*.tcl; do \
	  log=$(FLOW_BUILD)/logs/$$(basename $$case .tcl).log; \
	  check=$$(sed -n '1s/^# fails: //p' $$case); \
	  CHECK_CASE=$$case CHECK_DB=$< $(OPENROAD_RUN) scripts/check_floorplan.tcl > $$log 2>&1; \
	  if grep -q "^FAIL $$check:" $$log; then \
	    echo "$$case: $$(grep "^FAIL $$check:" $$log)"; \
	  else \
	    echo "$$case: did not fail $$check"; exit 1; \
	  fi; \
	done
