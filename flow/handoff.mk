# Hand-off constraints

ifndef PNR
$(error PNR is not set: include the tools make file ahead of flow/handoff.mk)
endif

LAYOUT_DIR ?= build/erinite
HANDOFF_MODES ?= func shift capture
HANDOFF_CORNERS ?= slow fast
HANDOFF_SDC_DIR ?= $(LAYOUT_DIR)/views/sdc
HANDOFF_LOG_DIR ?= $(LAYOUT_DIR)/views
HANDOFF_CHECK_DIR ?= $(LAYOUT_DIR)/checks/handoff_sdc
HANDOFF_THREADS ?= 4
HANDOFF_JOBS ?= 2
HANDOFF_HELPER := /opt/signoff/sdc.tcl
HANDOFF_SDC_FILES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SDC_DIR)/$(mode)_$(corner).sdc))
HANDOFF_STAMP := $(HANDOFF_LOG_DIR)/handoff_sdc.sha256

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-test

handoff-sdc: $(HANDOFF_SDC_FILES)

# Stamp the inputs of the hand-off SDC
# The final database is hashed here and is no prerequisite of make's, because its own rule would
# run the final stage again whenever a flow script is newer than the layout.
$(HANDOFF_STAMP): FORCE
	@test -f $(LAYOUT_DIR)/final/erinite.odb || { echo "Hand-off SDC: no final layout in $(LAYOUT_DIR)"; exit 1; }
	@scripts/content_stamp.sh $@ $(LAYOUT_DIR)/final/erinite.odb flow/handoff_sdc.tcl flow/load_corner.tcl \
	  flow/settings.tcl $(wildcard constraints/*.sdc) $(HANDOFF_HELPER)

# Write one mode at one corner, MODE_CORNER.sdc
$(HANDOFF_SDC_DIR)/%.sdc: $(HANDOFF_STAMP)
	@mkdir -p $(HANDOFF_SDC_DIR) $(HANDOFF_LOG_DIR)
	@echo "Hand-off SDC: $(firstword $(subst _, ,$*)) mode at the $(lastword $(subst _, ,$*)) corner"
	@LAYOUT_BUILD=$(LAYOUT_DIR) LAYOUT_THREADS=$(HANDOFF_THREADS) LAYOUT_CORNER=$(lastword $(subst _, ,$*)) \
	  HANDOFF_MODE=$(firstword $(subst _, ,$*)) HANDOFF_DIR=$(HANDOFF_SDC_DIR) $(PNR) flow/handoff_sdc.tcl \
	  > $(HANDOFF_LOG_DIR)/handoff_sdc_$*.log 2>&1 || { tail -20 $(HANDOFF_LOG_DIR)/handoff_sdc_$*.log; \
	  echo "Hand-off SDC: $* failed, see $(HANDOFF_LOG_DIR)/handoff_sdc_$*.log"; exit 1; }
	@grep -h "^Hand-off SDC: .*reference pin\|^Hand-off SDC: wrote" $(HANDOFF_LOG_DIR)/handoff_sdc_$*.log

# Time the layout with the hand-off and the working constraints, and compare
handoff-sdc-check: $(HANDOFF_SDC_FILES)
	@echo "Hand-off SDC against the working constraints"
	python3 scripts/check_handoff_sdc.py --pnr "$(PNR)" --layout $(LAYOUT_DIR) --sdc-dir $(HANDOFF_SDC_DIR) \
	  --modes "$(HANDOFF_MODES)" --corners "$(HANDOFF_CORNERS)" --threads $(HANDOFF_THREADS) --jobs $(HANDOFF_JOBS) \
	  --out $(HANDOFF_CHECK_DIR) --rst $(HANDOFF_CHECK_DIR)/comparison.rst

# The same check on copies of the func SDC with one port budget or name damaged, which must fail
handoff-sdc-test: $(HANDOFF_SDC_DIR)/func_slow.sdc $(HANDOFF_SDC_DIR)/func_fast.sdc
	@echo "Hand-off SDC check on damaged copies, which must fail"
	python3 tests/cases/checks/handoff_sdc_budget_removed.py --pnr "$(PNR)" --layout $(LAYOUT_DIR) \
	  --sdc-dir $(HANDOFF_SDC_DIR) --threads $(HANDOFF_THREADS) --jobs $(HANDOFF_JOBS) --out $(HANDOFF_CHECK_DIR)/bad

FORCE:
