ECO_BUILD := $(BUILD)/eco
ECO_RTL := $(ECO_BUILD)/rtl
ECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
KIT_VERILOG := $$PDK_ROOT/sky130A/libs.ref

.PHONY: eco-rtl eco-lint

eco-rtl: $(ECO_RTL)/patched

# a hunk that needs fuzz or does not apply fails the target and leaves no copy
$(ECO_RTL)/patched: eco/rtl.patch $(wildcard rtl/*.sv)
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_RTL)
	patch -d $(ECO_BUILD) -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch < eco/rtl.patch || { rm -rf $(ECO_RTL); exit 1; }
	touch $@

eco-lint: $(ECO_RTL)/patched
	verilator --lint-only -Wall -Wno-DECLFILENAME --timescale 1ns/1ps --top-module shrew_sbc \
	  eco/lint.vlt $(ECO_RTL_FILES) \
	  $(KIT_VERILOG)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v \
	  $(KIT_VERILOG)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	  $(KIT_VERILOG)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

# the revision's model and testbench, patched into copies beside its RTL
ECO_CONFIG := signoff/shrew_sbc_sliver.toml
ECO_MODEL := $(ECO_BUILD)/model
ECO_BENCH := $(ECO_BUILD)/tb
ECO_SIGNOFF = signoff run $(ECO_CONFIG) -j $(THREADS) -D eco=$(ECO_FLOW) -D base=$(BASE_FLOW)

.PHONY: eco-model eco-bench eco-function

eco-model: $(ECO_MODEL)/patched

$(ECO_MODEL)/patched: eco/model.patch $(wildcard model/*.sv)
	rm -rf $(ECO_MODEL)
	mkdir -p $(ECO_BUILD)
	cp -r model $(ECO_MODEL)
	patch -d $(ECO_BUILD) -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch < eco/model.patch || { rm -rf $(ECO_MODEL); exit 1; }
	touch $@

$(ECO_BENCH)/patched: eco/bench.patch $(wildcard tb/*.sv)
	rm -rf $(ECO_BENCH)
	mkdir -p $(ECO_BUILD)
	cp -r tb $(ECO_BENCH)
	patch -d $(ECO_BUILD) -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch < eco/bench.patch || { rm -rf $(ECO_BENCH); exit 1; }
	touch $@

eco-bench: $(ECO_RTL)/patched $(ECO_MODEL)/patched $(ECO_BENCH)/patched
	$(ECO_SIGNOFF) --only design,bench --out $(BUILD)/signoff/sliver-bench

eco-function: $(ECO_RTL)/patched $(ECO_MODEL)/patched $(ECO_BENCH)/patched
	$(ECO_SIGNOFF) --only design,bench,coverage,mutants --out $(BUILD)/signoff/sliver-function

# the ECO on the routed base database: the delta logic is synthesized alone and
# joined to the base netlist in OpenROAD
BASE_FLOW ?= $(FLOW_BUILD)
ECO_FLOW ?= $(ECO_BUILD)/layout
ECO_DELTA_FILES := $(wildcard eco/delta/*.sv)
ECO_DONT_USE := $(shell sed -n '/^export DONT_USE_CELLS/,/^\#$$/p' $(FLOW_HOME)/platforms/sky130hd/config.mk | grep -o 'sky130_fd_sc_hd__[a-z0-9_]*') \
	sky130_fd_sc_hd__edfxbp_1

.PHONY: eco-delta eco-db eco-count eco-gds eco-synth eco-signoff

eco-count: $(ECO_FLOW)/cell_count.rpt

eco-delta: $(ECO_FLOW)/delta.v

$(ECO_FLOW)/delta.v: eco/synth.tcl $(ECO_DELTA_FILES)
	@mkdir -p $(@D)
	ECO_BUILD=$(ECO_FLOW) ECO_DELTA_FILES="$(ECO_DELTA_FILES)" DONT_USE_CELLS="$(ECO_DONT_USE)" \
	  yosys -c eco/synth.tcl > $(ECO_FLOW)/delta.log 2>&1 || { tail -20 $(ECO_FLOW)/delta.log; exit 1; }
	@grep -m1 'cells$$' $(ECO_FLOW)/delta_stat.txt

# BASE_FLOW holds the routed base build (its last routed database, 6_final.odb
# and views); the sram views are copied, since the final stage reads them from
# its own folder
ECO_BASE_DB ?= 5_7_trim.odb

$(ECO_FLOW)/views: $(foreach sram,$(SRAMS),$(BASE_FLOW)/views/$(sram).lef $(BASE_FLOW)/views/$(sram).lib)
	@mkdir -p $(ECO_FLOW)
	rm -rf $@
	cp -r $(BASE_FLOW)/views $@

$(ECO_FLOW)/5_8_eco.odb: $(ECO_FLOW)/delta.v eco/eco.tcl $(STAGE_INPUTS) $(BASE_FLOW)/$(ECO_BASE_DB) | $(ECO_FLOW)/views
	FLOW_BUILD=$(BASE_FLOW) BASE_FLOW=$(BASE_FLOW) ECO_BASE_DB=$(ECO_BASE_DB) ECO_FLOW=$(ECO_FLOW) \
	  openroad -threads $(THREADS) -no_init -exit eco/eco.tcl > $(ECO_FLOW)/eco.log 2>&1 || { tail -30 $(ECO_FLOW)/eco.log; exit 1; }

$(ECO_FLOW)/6_final.odb: $(ECO_FLOW)/5_8_eco.odb flow/final.tcl
	FLOW_BUILD=$(ECO_FLOW) STAGE_FROM=5_8_eco openroad -threads $(THREADS) -no_init -exit flow/final.tcl > $(ECO_FLOW)/final.log 2>&1 || { tail -30 $(ECO_FLOW)/final.log; exit 1; }

# cells added, removed, resized and moved against the base database
$(ECO_FLOW)/cell_count.rpt: $(ECO_FLOW)/5_8_eco.odb eco/count.tcl
	COUNT_BASE=$(BASE_FLOW)/$(ECO_BASE_DB) COUNT_ECO=$< COUNT_REPORT=$@ \
	  openroad -threads $(THREADS) -no_init -exit eco/count.tcl | grep -E '^(added|removed|resized|moved|cells)'

eco-db: $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/cell_count.rpt

# the ECO's gds, streamed as the base's is, with the lefs counted from the
# ECO folder, where its def is
ECO_KLAYOUT_TECH := $(ECO_FLOW)/klayout/shrew_sbc.lyt
ECO_KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	$(foreach sram,$(SRAMS),$(ECO_FLOW)/views/$(sram).lef)

$(ECO_KLAYOUT_TECH): $(PLATFORM_DIR)/sky130hd.lyt | $(ECO_FLOW)/views
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(ECO_KLAYOUT_LEFS) --reference-dir $(ECO_FLOW)
	sed -i "s|layer_map('areaid.analog|layer_map($(FILL_LAYERS)'areaid.analog|" $@
	grep -q "met1.FILL : 36/28" $@

$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_final.odb $(ECO_KLAYOUT_TECH) $(GDS_FILES)
	@mkdir -p $(ECO_FLOW)/logs
	klayout -zz -rd design_name=shrew_sbc -rd in_def=$(ECO_FLOW)/6_final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(ECO_KLAYOUT_TECH) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_FLOW)/logs/6_gds.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/6_gds.log; rm -f $@; exit 1; }
	! grep -q "ERROR\|WARN" $(ECO_FLOW)/logs/6_gds.log || { grep "ERROR\|WARN" $(ECO_FLOW)/logs/6_gds.log | head; rm -f $@; exit 1; }

eco-gds: $(ECO_FLOW)/6_final.gds

# the flow's synthesis of the patched rtl, which sign-off compares with the
# ECO's netlist
ECO_RESYNTH ?= $(ECO_BUILD)/flow

eco-synth: $(ECO_RESYNTH)/synth/shrew_sbc.v

# the make started here has the flow's own rule for the same file, so this
# one stays out of it
ifneq ($(FLOW_BUILD),$(ECO_RESYNTH))
$(ECO_RESYNTH)/synth/shrew_sbc.v: $(ECO_RTL)/patched flow/config.mk flow/synth.tcl $(FLOW_CONSTRAINTS)
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_RESYNTH) SBC_RTL_FILES="$(ECO_RTL_FILES)"
endif

# every check of the revision's sign-off on the ECO's gds, with the base's
# final database as the start of the frozen checks
eco-signoff: $(ECO_FLOW)/6_final.gds $(ECO_RESYNTH)/synth/shrew_sbc.v $(BASE_FLOW)/6_final.odb \
	$(ECO_RTL)/patched $(ECO_MODEL)/patched $(ECO_BENCH)/patched
	$(ECO_SIGNOFF) -D resynth=$(ECO_RESYNTH) --out $(BUILD)/signoff/sliver-full $(SIGNOFF_FLAGS)

# the project's own checks on the ECO's netlist and database, whose scan
# chains the ECO edits, with the start utilization taken from the resynthesis
ECO_CHECKS := eco-check-scan eco-check-scan-bad eco-check-four-state eco-check-four-state-bad eco-check-targets eco-check-targets-bad

.PHONY: $(ECO_CHECKS)

$(ECO_CHECKS):
	$(MAKE) --no-print-directory $(@:eco-%=%) NETLIST=$(ECO_FLOW)/6_final.v NETCHECK=$(ECO_BUILD)/netcheck \
	  TARGET_DB=$(ECO_FLOW)/6_final.odb TARGET_SPEF=$(ECO_FLOW)/6_final TARGET_SYNTH=$(ECO_RESYNTH)/synth/1_synth.odb \
	  TARGET_OUT=$(ECO_BUILD)/targets
