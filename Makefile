SHELL := /bin/bash
CONFIG := signoff/shrew_sbc.toml
BUILD := build
THREADS ?= 8

.PHONY: all lint bench function ci early signoff clean

all: place

-include flow/flow.mk

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module shrew_sbc \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  $(BUILD)/sim/sky130_cells_sim.v \
	  $$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	  $$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

# lock, design and bench on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

clean:
	rm -rf $(BUILD)/*
