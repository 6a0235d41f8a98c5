# Hand-off constraints

ifndef PNR
$(error PNR is not set: include the tools make file ahead of flow/handoff.mk)
endif

LAYOUT_DIR ?= build/erinite
HANDOFF_MODES ?= func shift capture
HANDOFF_CORNERS ?= slow fast
HANDOFF_SDC_DIR ?= $(LAYOUT_DIR)/views/sdc
HANDOFF_LOG_DIR ?= $(LAYOUT_DIR)/views
HANDOFF_WORK_DIR ?= $(LAYOUT_DIR)/handoff_sdc
HANDOFF_CHECK_DIR ?= $(LAYOUT_DIR)/checks/handoff_sdc
HANDOFF_THREADS ?= 4
HANDOFF_JOBS ?= 2
HANDOFF_HELPER := /opt/signoff/sdc.tcl
HANDOFF_SDC_FILES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SDC_DIR)/$(mode)_$(corner).sdc))
HANDOFF_SINGLE_DIR ?= $(HANDOFF_WORK_DIR)/one_file
HANDOFF_SINGLE_FILES := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SINGLE_DIR)/$(mode).sdc)
HANDOFF_CORNER_FILES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_WORK_DIR)/$(mode)_$(corner).sdc $(HANDOFF_WORK_DIR)/$(mode)_$(corner)_arrivals.tsv))
HANDOFF_STAMP := $(HANDOFF_LOG_DIR)/handoff_sdc.sha256

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-test handoff-sdc-one-file handoff-sdc-one-file-check
.SECONDARY: $(HANDOFF_CORNER_FILES)

handoff-sdc: $(HANDOFF_SDC_FILES)

# Stamp the inputs of the hand-off SDC
# The final database is hashed here and is no prerequisite of make's, because its own rule would
# run the final stage again whenever a flow script is newer than the layout.
$(HANDOFF_STAMP): FORCE
	@test -f $(LAYOUT_DIR)/final/erinite.odb || { echo "Hand-off SDC: no final layout in $(LAYOUT_DIR)"; exit 1; }
	@scripts/content_stamp.sh $@ $(LAYOUT_DIR)/final/erinite.odb flow/handoff_sdc.tcl flow/load_corner.tcl \
	  flow/settings.tcl $(wildcard constraints/*.sdc) $(HANDOFF_HELPER)

# Transcribe one mode at one corner and measure its clock arrivals
$(HANDOFF_WORK_DIR)/%.sdc $(HANDOFF_WORK_DIR)/%_arrivals.tsv: $(HANDOFF_STAMP)
	@mkdir -p $(HANDOFF_WORK_DIR) $(HANDOFF_LOG_DIR)
	@echo "Hand-off SDC: $(firstword $(subst _, ,$*)) mode at the $(lastword $(subst _, ,$*)) corner"
	@LAYOUT_BUILD=$(LAYOUT_DIR) LAYOUT_THREADS=$(HANDOFF_THREADS) LAYOUT_CORNER=$(lastword $(subst _, ,$*)) \
	  HANDOFF_MODE=$(firstword $(subst _, ,$*)) HANDOFF_DIR=$(HANDOFF_WORK_DIR) $(PNR) flow/handoff_sdc.tcl \
	  > $(HANDOFF_LOG_DIR)/handoff_sdc_$*.log 2>&1 || { tail -20 $(HANDOFF_LOG_DIR)/handoff_sdc_$*.log; \
	  echo "Hand-off SDC: $* failed, see $(HANDOFF_LOG_DIR)/handoff_sdc_$*.log"; exit 1; }
	@grep -h "^Hand-off SDC: .*\(mean arrival\|reference\|no register\)\|^Hand-off SDC: wrote" $(HANDOFF_LOG_DIR)/handoff_sdc_$*.log

# Write the file of one corner, MODE_CORNER.sdc, with the working reference pins of that corner
# Each mode has one file per corner, because no one reference register lets a single file time
# both corners within 1 ps of the working constraints (see the one-file rules below).
$(HANDOFF_SDC_FILES): $(HANDOFF_SDC_DIR)/%.sdc: flow/handoff_sdc_reference.py $(HANDOFF_CORNER_FILES)
	@mkdir -p $(HANDOFF_SDC_DIR)
	@python3 flow/handoff_sdc_reference.py --mode $(firstword $(subst _, ,$*)) --corners "$(HANDOFF_CORNERS)" \
	  --corner $(lastword $(subst _, ,$*)) --work $(HANDOFF_WORK_DIR) --out $@ \
	  > $(HANDOFF_LOG_DIR)/handoff_sdc_$*_file.log 2>&1 || { cat $(HANDOFF_LOG_DIR)/handoff_sdc_$*_file.log; exit 1; }
	@cat $(HANDOFF_LOG_DIR)/handoff_sdc_$*_file.log

# Time the layout with the hand-off and the working constraints, and compare
handoff-sdc-check: $(HANDOFF_SDC_FILES)
	@echo "Hand-off SDC against the working constraints"
	python3 scripts/check_handoff_sdc.py --pnr "$(PNR)" --layout $(LAYOUT_DIR) --sdc-dir $(HANDOFF_SDC_DIR) --per-corner \
	  --modes "$(HANDOFF_MODES)" --corners "$(HANDOFF_CORNERS)" --threads $(HANDOFF_THREADS) --jobs $(HANDOFF_JOBS) \
	  --out $(HANDOFF_CHECK_DIR) --rst $(HANDOFF_CHECK_DIR)/comparison.rst

# The same check on copies of the func SDC with one port budget, name or reference pin damaged, which must fail
handoff-sdc-test: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SDC_DIR)/func_$(corner).sdc $(HANDOFF_WORK_DIR)/func_$(corner)_arrivals.tsv)
	@echo "Hand-off SDC check on damaged copies, which must fail"
	python3 tests/cases/checks/handoff_sdc_budget_removed.py --pnr "$(PNR)" --layout $(LAYOUT_DIR) --per-corner \
	  --sdc-dir $(HANDOFF_SDC_DIR) --arrivals $(HANDOFF_WORK_DIR) --threads $(HANDOFF_THREADS) --jobs $(HANDOFF_JOBS) \
	  --out $(HANDOFF_CHECK_DIR)/bad

# One file per mode for both corners
# The reference register of each clock is the flop whose larger offset from the mean arrival over both
# corners is least. The check of these files against the working constraints fails, and the miss is
# listed in signoff/pending, so the files stay in the build folder and are not handed over.
handoff-sdc-one-file: $(HANDOFF_SINGLE_FILES)

$(HANDOFF_SINGLE_FILES): $(HANDOFF_SINGLE_DIR)/%.sdc: flow/handoff_sdc_reference.py \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK_DIR)/%_$(corner).sdc $(HANDOFF_WORK_DIR)/%_$(corner)_arrivals.tsv)
	@mkdir -p $(HANDOFF_SINGLE_DIR)
	@python3 flow/handoff_sdc_reference.py --mode $* --corners "$(HANDOFF_CORNERS)" --work $(HANDOFF_WORK_DIR) \
	  --out $@ > $(HANDOFF_LOG_DIR)/handoff_sdc_$*_one_file.log 2>&1 || { cat $(HANDOFF_LOG_DIR)/handoff_sdc_$*_one_file.log; exit 1; }
	@cat $(HANDOFF_LOG_DIR)/handoff_sdc_$*_one_file.log

handoff-sdc-one-file-check: $(HANDOFF_SINGLE_FILES)
	@echo "One hand-off SDC per mode against the working constraints at both corners"
	python3 scripts/check_handoff_sdc.py --pnr "$(PNR)" --layout $(LAYOUT_DIR) --sdc-dir $(HANDOFF_SINGLE_DIR) \
	  --modes "$(HANDOFF_MODES)" --corners "$(HANDOFF_CORNERS)" --threads $(HANDOFF_THREADS) --jobs $(HANDOFF_JOBS) \
	  --out $(HANDOFF_CHECK_DIR)/one_file --rst $(HANDOFF_CHECK_DIR)/one_file/comparison.rst

FORCE:
