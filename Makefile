SHELL := /bin/bash
CONFIG := signoff/shrew_sbc.toml
BUILD := build
THREADS ?= 8

.PHONY: all lint bench function ci ci-function ci-flow early base-signoff signoff clean

all: place

-include flow/flow.mk
-include flow/backend.mk
-include scripts/netlist.mk
-include scripts/targets.mk
-include eco/eco.mk
-include flow/views.mk

# make signoff stands after the includes, because its prerequisites name the
# ECO's folders, which eco/eco.mk sets. The base from synthesis to gds, the
# ECO's layout and gds, and the revision's resynthesis are built first. Four
# steps then run as makes of their own, side by side under make -j (make -j4
# signoff): the sign-off of each revision, and the base's and the ECO's own
# checks of their final netlists and databases, each group one check after the
# other, so that a failing check stops none of the others.
# SIGNOFF_FLAGS=--record renews the rows of both revisions in runs/signoff.csv.
OWN_BASE := check-scan check-scan-bad check-four-state check-four-state-bad check-targets check-targets-bad
OWN_ECO := $(OWN_BASE:%=eco-%)
SIGNOFF_STEPS := base-signoff eco-signoff own-base own-eco
SIGNOFF_FLAGS ?=

define own_checks
	@failed=0; \
	for step in $(1); do \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "$(2): $$step FAILED"; }; \
	done; \
	echo "$(2): $$failed of $(words $(1)) checks failed"; \
	test $$failed -eq 0
endef

.PHONY: own-base own-eco
own-base:
	$(call own_checks,$(OWN_BASE),own-base)
own-eco:
	$(call own_checks,$(OWN_ECO),own-eco)

signoff: $(FLOW_BUILD)/6_final.gds $(ECO_FLOW)/6_final.gds $(ECO_RESYNTH)/synth/shrew_sbc.v
	@$(MAKE) --no-print-directory -k --output-sync=target $(SIGNOFF_STEPS) && echo "signoff: all $(words $(SIGNOFF_STEPS)) steps passed" \
	  || { echo "signoff: a step failed, see above"; exit 1; }

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module shrew_sbc \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  $(BUILD)/sim/sky130_cells_sim.v \
	  $$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	  $$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

# lock, design and bench on the RTL
bench:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/bench

function:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# every check of the sign-off on the final gds
base-signoff: $(FLOW_BUILD)/6_final.gds
	signoff run $(CONFIG) -j $(THREADS) -D flow=$(FLOW_BUILD) --out $(BUILD)/signoff/full $(SIGNOFF_FLAGS)

# constraints and taps on the design placed through global placement
early: $(BUILD)/flow/3_2_stitch.odb
	signoff run $(CONFIG) -j $(THREADS) --early $(BUILD)/flow/3_2_stitch.odb --out $(BUILD)/signoff/early

# the test command: every step runs, and the summary counts the failures
CI_STEPS := function gplace early check-floorplan check-floorplan-bad
ci:
	@failed=0; passed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)/*
