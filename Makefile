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
