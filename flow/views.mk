.PHONY: views

# hand-off views of the routed block, from this build's final stage or, with
# HANDOFF_SOURCE, from the final stage of another build folder
HANDOFF_SOURCE ?= $(FLOW_BUILD)
HANDOFF := $(FLOW_BUILD)/handoff
export HANDOFF HANDOFF_SOURCE

HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
EXTRACTION_ss := slow
EXTRACTION_tt := typical
EXTRACTION_ff := fast

HANDOFF_FILES := $(HANDOFF)/shrew_sbc.gds $(HANDOFF)/shrew_sbc.lef $(HANDOFF)/shrew_sbc.v $(HANDOFF)/shrew_sbc_pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/shrew_sbc_$(corner).lib $(HANDOFF)/shrew_sbc_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/shrew_sbc_$(mode).sdc)

# Every view must be there and not empty, and the clock-to-output of one port
# must fall from ss to tt to ff. A model written with several corners loaded
# gives the fast corner the slow delay.
views: $(HANDOFF_FILES)
	@for file in $(HANDOFF_FILES); do test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; done
	@awk 'FNR == 1 { found = 0; arc = 0; corner++ } \
	  /pin\("lane0_valid"\)/ { found = 1 } \
	  found && /related_pin : "clk_core"/ { arc = 1 } \
	  arc && /values/ && !(corner in delay) { split($$0, field, "\""); split(field[2], value, ","); delay[corner] = value[1] + 0; \
	    printf "views: clk_core to lane0_valid %.3f ns in %s\n", delay[corner], FILENAME } \
	  END { exit !(delay[1] > delay[2] && delay[2] > delay[3]) }' \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/shrew_sbc_$(corner).lib) \
	  || { echo "views: the clock-to-output does not fall from ss to tt to ff"; exit 1; }

$(HANDOFF)/shrew_sbc.gds: $(HANDOFF_SOURCE)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/shrew_sbc_%.spef: $(HANDOFF_SOURCE)/6_final.odb
	@mkdir -p $(@D)
	cp $(HANDOFF_SOURCE)/6_final_$(EXTRACTION_$*).spef $@

# the abstract and both netlists from one session
$(HANDOFF)/shrew_sbc.lef $(HANDOFF)/shrew_sbc.v $(HANDOFF)/shrew_sbc_pg.v &: $(HANDOFF_SOURCE)/6_final.odb flow/abstract.tcl
	@mkdir -p $(@D) $(FLOW_BUILD)/logs
	$(OPENROAD_RUN) flow/abstract.tcl > $(FLOW_BUILD)/logs/handoff_abstract.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/handoff_abstract.log; exit 1; }

$(HANDOFF)/shrew_sbc_%.sdc: $(HANDOFF_SOURCE)/6_final.odb flow/handoff_sdc.tcl $(STAGE_INPUTS) $(CONSTRAINTS)
	@mkdir -p $(@D) $(FLOW_BUILD)/logs
	HANDOFF_MODE=$* $(OPENROAD_RUN) flow/handoff_sdc.tcl > $(FLOW_BUILD)/logs/handoff_sdc_$*.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/handoff_sdc_$*.log; exit 1; }

# the timing models take the functional constraints without their driving
# cells, since a model counts the clock port's driver into every arc
$(FLOW_BUILD)/timing_model.sdc: $(HANDOFF)/shrew_sbc_func.sdc
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF)/shrew_sbc_%.lib: $(HANDOFF)/shrew_sbc_%.spef $(FLOW_BUILD)/timing_model.sdc flow/timing_model.tcl $(VIEW_FILES)
	HANDOFF_CORNER=$* $(OPENROAD_RUN) flow/timing_model.tcl > $(FLOW_BUILD)/logs/handoff_lib_$*.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/handoff_lib_$*.log; exit 1; }

# the figures that doc/integration.rst gives, from the final stage and the
# views, one line each, for the notes to be brought up to date from
$(HANDOFF)/figures.txt: $(HANDOFF_FILES) flow/integration_figures.tcl flow/integration_figures.py
	@rm -f $@.new
	@for corner in $(HANDOFF_CORNERS); do \
	  FIGURES_CORNER=$$corner $(OPENROAD_RUN) flow/integration_figures.tcl > $(FLOW_BUILD)/logs/figures_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/logs/figures_$$corner.log; exit 1; }; \
	  sed -n 's/^figure //p' $(FLOW_BUILD)/logs/figures_$$corner.log >> $@.new; \
	done
	python3 flow/integration_figures.py $(HANDOFF) >> $@.new
	mv $@.new $@
	@cat $@

.PHONY: integration-figures
integration-figures: $(HANDOFF)/figures.txt
