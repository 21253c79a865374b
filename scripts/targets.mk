TARGET_DB ?= $(FLOW_BUILD)/6_final.odb
TARGET_SPEF ?= $(FLOW_BUILD)/6_final
TARGET_SYNTH ?= $(FLOW_BUILD)/synth/1_synth.odb
TARGET_PLAN ?= doc/plan.rst
TARGET_OUT ?= $(BUILD)/targets
TARGET_THREADS ?= 3
TARGET_CASE ?= tests/cases/targets_shot_valid_south.tcl

TARGET_RUN = TARGET_DB=$(TARGET_DB) TARGET_SPEF=$(TARGET_SPEF) TARGET_SYNTH=$(TARGET_SYNTH) TARGET_PLAN=$(TARGET_PLAN) \
	openroad -threads $(TARGET_THREADS) -no_init -exit scripts/check_targets.tcl

.PHONY: check-targets check-targets-bad

# targets that sign-off does not measure, on the final database; a run that
# ends without its summary line has failed
check-targets:
	@mkdir -p $(TARGET_OUT)
	@TARGET_OUT=$(TARGET_OUT) $(TARGET_RUN) > $(TARGET_OUT)/check_targets.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|check_targets:) ' $(TARGET_OUT)/check_targets.log; \
	  grep -q '^check_targets: ' $(TARGET_OUT)/check_targets.log || { tail -20 $(TARGET_OUT)/check_targets.log; status=1; }; \
	  exit $$status

# the case names on its first line the target that it must fail and the
# reason that the failure must give
check-targets-bad:
	@mkdir -p $(TARGET_OUT)/bad
	@expected=$$(sed -n '1s/^# fails: //p' $(TARGET_CASE)); \
	  target=$${expected%%: *}; reason=$${expected#*: }; \
	  log=$(TARGET_OUT)/bad/check_targets.log; \
	  TARGET_OUT=$(TARGET_OUT)/bad TARGET_CASE=$(TARGET_CASE) $(TARGET_RUN) > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep "^FAIL $$target " $$log | grep -qF "$$reason"; then \
	    echo "$(TARGET_CASE): $$(grep "^FAIL $$target " $$log)"; \
	  else \
	    echo "$(TARGET_CASE): did not fail $$target with '$$reason'"; exit 1; \
	  fi
