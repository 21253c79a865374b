.PHONY: cts groute route fix close size mend trim final gds routed-picture congestion congestion-probe signoff

# clock tree, routing and the final database, each from the stage before
$(eval $(call stage,4_1_cts,cts,$(FLOW_BUILD)/3_4_place))
$(eval $(call stage,5_1_groute,groute,$(FLOW_BUILD)/4_1_cts))
$(eval $(call stage,5_2_route,droute,$(FLOW_BUILD)/5_1_groute))
$(eval $(call stage,5_3_fix,fix,$(FLOW_BUILD)/5_2_route))
$(eval $(call stage,5_4_close,fix,$(FLOW_BUILD)/5_3_fix))
$(eval $(call stage,5_5_size,fix,$(FLOW_BUILD)/5_4_close))
$(eval $(call stage,5_6_mend,mend,$(FLOW_BUILD)/5_5_size))
$(eval $(call stage,6_final,final,$(FLOW_BUILD)/5_7_trim))

# The repair stage times the routed database on parasitics extracted in a
# session of their own, because extraction rewrites the wires that it reads
# and drops the router's patches. They are extracted again when the hash of
# their inputs changes, as a stage is.
ROUTE_SPEFS := $(foreach corner,slow typical fast,$(FLOW_BUILD)/5_2_route_$(corner).spef)
$(FLOW_BUILD)/5_2_extract.sha: flow/extract.tcl flow/open.tcl $(VIEW_FILES) $(FLOW_BUILD)/5_2_route.sha FORCE
	$(call input_hash)
$(ROUTE_SPEFS) &: $(FLOW_BUILD)/5_2_extract.sha | $(FLOW_BUILD)/5_2_route.odb
	@mkdir -p $(FLOW_BUILD)/logs
	openroad -threads $(THREADS) -no_init -exit flow/extract.tcl > $(FLOW_BUILD)/logs/5_2_extract.log 2>&1 || { tail -30 $(FLOW_BUILD)/logs/5_2_extract.log; exit 1; }
$(FLOW_BUILD)/5_3_fix.odb: $(FLOW_BUILD)/5_2_extract.sha | $(ROUTE_SPEFS)
$(FLOW_BUILD)/5_4_close.sha: flow/close.tcl flow/clock_balance.tcl flow/loop_repair.tcl
$(FLOW_BUILD)/5_5_size.sha: flow/size.tcl
$(FLOW_BUILD)/5_6_mend.sha: flow/route_repeater.tcl
$(FLOW_BUILD)/5_7_trim.sha: flow/clock_window.tcl flow/loop_repair.tcl flow/route_repeater.tcl flow/route_finish.tcl \
	flow/slew_round.tcl

# The trim stage, then its slew rounds (flow/slew_round.tcl), each in a
# session of its own: a round gives route repeaters to the nets within the
# margin of the slew limit at ss on the stage's latest extraction and routes
# them, until a round finds none. After three rounds that placed repeaters, a
# fourth only counts. The stage fails when a pin is still over the limit then,
# or when a round can place no repeater on a net with a pin over it; nets
# within the margin but under the limit are left, and the log names them.
$(FLOW_BUILD)/5_7_trim.sha: flow/trim.tcl $(STAGE_INPUTS) $(FLOW_BUILD)/5_6_mend.sha FORCE
	$(call input_hash)

$(FLOW_BUILD)/5_7_trim.odb: $(FLOW_BUILD)/5_7_trim.sha | $(FLOW_BUILD)/5_6_mend.odb
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	STAGE_NAME=5_7_trim STAGE_FROM=5_6_mend openroad -threads $(STAGE_THREADS_5_7_trim) -no_init -exit flow/trim.tcl \
	  > $(FLOW_BUILD)/logs/5_7_trim.log 2>&1 || { tail -30 $(FLOW_BUILD)/logs/5_7_trim.log; rm -f $@; exit 1; }
	@for round in 1 2 3 4; do \
	  treat=$$(( round < 4 )); rm -f $(FLOW_BUILD)/reports/5_7_trim_slew.txt; \
	  SLEW_ROUND=$$round SLEW_TREAT=$$treat openroad -threads $(STAGE_THREADS_5_7_trim) -no_init -exit flow/slew_round.tcl \
	    > $(FLOW_BUILD)/logs/5_7_trim_slew_$$round.log 2>&1 || { tail -30 $(FLOW_BUILD)/logs/5_7_trim_slew_$$round.log; rm -f $@; exit 1; }; \
	  read nets over repeaters < $(FLOW_BUILD)/reports/5_7_trim_slew.txt || { echo "slew round $$round wrote no count"; rm -f $@; exit 1; }; \
	  echo "trim stage, slew round $$round: $$nets nets within the margin, $$over pins over the limit, $$repeaters repeaters"; \
	  if [ $$nets -eq 0 ]; then exit 0; fi; \
	  if [ $$repeaters -eq 0 ]; then \
	    if [ $$over -gt 0 ]; then echo "the trim stage leaves $$over pins over the slew limit"; rm -f $@; exit 1; fi; \
	    exit 0; \
	  fi; \
	done

# detailed routing is most of the build's time and scales with threads, so
# it runs at 10 of the machine's 15 cores whatever THREADS is, which leaves
# room for a probe placement of four threads beside it, and repeats exactly
# at that count, in the repair stage's routing too
STAGE_THREADS_5_2_route := 10
STAGE_THREADS_5_3_fix := 10
STAGE_THREADS_5_4_close := 10
STAGE_THREADS_5_5_size := 10
STAGE_THREADS_5_6_mend := 10
STAGE_THREADS_5_7_trim := 10

# the final database timed one mode at a time, as sign-off times it
TIMING_MODES := func shift
TIMING_LOGS := $(foreach mode,$(TIMING_MODES),$(FLOW_BUILD)/logs/6_timing_$(mode).log)
$(FLOW_BUILD)/logs/6_timing_%.log: $(FLOW_BUILD)/6_final.odb flow/timing.tcl $(STAGE_INPUTS) $(CONSTRAINTS)
	TIMING_MODE=$* openroad -threads $(THREADS) -no_init -exit flow/timing.tcl > $@.new 2>&1 || { tail -30 $@.new; exit 1; }
	mv $@.new $@

cts: $(FLOW_BUILD)/4_1_cts.odb
groute: $(FLOW_BUILD)/5_1_groute.odb
route: $(FLOW_BUILD)/5_2_route.odb
fix: $(FLOW_BUILD)/5_3_fix.odb
close: $(FLOW_BUILD)/5_4_close.odb
size: $(FLOW_BUILD)/5_5_size.odb
mend: $(FLOW_BUILD)/5_6_mend.odb
trim: $(FLOW_BUILD)/5_7_trim.odb
final: $(FLOW_BUILD)/6_final.odb $(TIMING_LOGS)

# overflow of the routing stage's global route by place and unit, and the same
# for a probe route of the stitched global placement
congestion: $(FLOW_BUILD)/5_1_groute.odb
	CONGESTION_DB=$< CONGESTION_REPORT=$(FLOW_BUILD)/reports/congestion.rpt $(OPENROAD_RUN) scripts/congestion.tcl

congestion-probe: $(FLOW_BUILD)/3_2_stitch.odb
	CONGESTION_DB=$< CONGESTION_PROBE=1 CONGESTION_REPORT=$(FLOW_BUILD)/reports/probe_congestion.rpt $(OPENROAD_RUN) scripts/congestion.tcl

# klayout reads the lefs by paths relative to the def's folder, and the fill
# that the def carries is moved from its drawing layer to the kit's fill
# datatypes
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
KLAYOUT_TECH := $(FLOW_BUILD)/klayout/shrew_sbc.lyt
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	$(foreach sram,$(SRAMS),$(SBC_VIEWS)/$(sram).lef)
FILL_LAYERS := 'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28';

$(KLAYOUT_TECH): $(PLATFORM_DIR)/sky130hd.lyt $(KLAYOUT_LEFS)
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(KLAYOUT_LEFS) --reference-dir $(FLOW_BUILD)
	sed -i "s|layer_map('areaid.analog|layer_map($(FILL_LAYERS)'areaid.analog|" $@
	grep -q "met1.FILL : 36/28" $@

GDS_FILES := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	$(foreach sram,$(SRAMS),$(SRAM_KIT)/gds/$(sram).gds)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb $(KLAYOUT_TECH) $(GDS_FILES)
	klayout -zz -rd design_name=shrew_sbc -rd in_def=$(FLOW_BUILD)/6_final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(KLAYOUT_TECH) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/logs/6_gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/6_gds.log; rm -f $@; exit 1; }
	! grep -q "ERROR\|WARN" $(FLOW_BUILD)/logs/6_gds.log || { grep "ERROR\|WARN" $(FLOW_BUILD)/logs/6_gds.log | head; rm -f $@; exit 1; }

gds: $(FLOW_BUILD)/6_final.gds

# the routed layout for the run records
routed-picture: $(FLOW_BUILD)/routed.png
$(FLOW_BUILD)/routed.png: $(FLOW_BUILD)/6_final.gds flow/routed_picture.py
	klayout -zz -rd gds=$< -rd layers=$(PLATFORM_DIR)/sky130hd.lyp -rd picture=$@ -rd width=1200 \
	  -r flow/routed_picture.py
