# Hand-off views and constraints

ifndef PNR
$(error PNR is not set: include the tools make file ahead of flow/handoff.mk)
endif

LAYOUT_DIR ?= build/erinite
VIEW_DIR ?= $(LAYOUT_DIR)/views
HANDOFF_MODES ?= func shift capture
HANDOFF_CORNERS ?= slow fast
HANDOFF_LOG_DIR ?= $(VIEW_DIR)/logs
HANDOFF_WORK_DIR ?= $(LAYOUT_DIR)/handoff_sdc
HANDOFF_CHECK_DIR ?= $(LAYOUT_DIR)/checks/handoff_sdc
HANDOFF_THREADS ?= 4
HANDOFF_JOBS ?= 2
HANDOFF_HELPER := /opt/signoff/sdc.tcl
HANDOFF_STAMP := scripts/content_stamp.sh
HANDOFF_FINAL := $(LAYOUT_DIR)/final/erinite.odb
HANDOFF_KIT := $(FLOW_HOME)/platforms/asap7
HANDOFF_TIMING_INPUTS := $(HANDOFF_FINAL) flow/load_corner.tcl flow/settings.tcl $(wildcard constraints/*.sdc) $(HANDOFF_HELPER) \
  $(HANDOFF_KIT)
HANDOFF_CHECK_INPUTS := scripts/check_handoff_sdc.py flow/handoff_sdc_check.tcl flow/port_groups.tsv $(HANDOFF_TIMING_INPUTS) \
  tools/tools.mk

# The hand-off SDC of each mode, one file for both corners
HANDOFF_SDC_DIR ?= $(VIEW_DIR)/sdc
HANDOFF_SDC_FILES := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_DIR)/$(mode).sdc)

# The same constraints as one file per mode and corner, an extra view
HANDOFF_CORNER_SDC_DIR ?= $(VIEW_DIR)/sdc_per_corner
HANDOFF_CORNER_SDC_FILES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_CORNER_SDC_DIR)/$(mode)_$(corner).sdc))

# Working files
HANDOFF_TRANSCRIPTS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_WORK_DIR)/$(mode)_$(corner).sdc $(HANDOFF_WORK_DIR)/$(mode)_$(corner)_arrivals.tsv))
HANDOFF_SINGLE_DIR ?= $(HANDOFF_WORK_DIR)/one_file
HANDOFF_SINGLE_FILES := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SINGLE_DIR)/$(mode).sdc)
HANDOFF_RESIDUALS := $(HANDOFF_WORK_DIR)/residuals.tsv

.PHONY: views handoff-sdc handoff-sdc-residuals handoff-sdc-check handoff-sdc-test handoff-sdc-per-corner-check \
  handoff-sdc-per-corner-test handoff-sdc-reference-test spare-list-test
.SECONDARY: $(HANDOFF_TRANSCRIPTS) $(HANDOFF_SINGLE_FILES) $(HANDOFF_RESIDUALS)

handoff-sdc: $(HANDOFF_SDC_FILES) $(HANDOFF_CORNER_SDC_FILES)

# Transcribe one mode at one corner and measure its clock arrivals
$(HANDOFF_WORK_DIR)/transcripts.sha256: $(HANDOFF_FINAL) FORCE
	+@$(HANDOFF_STAMP) $@ -s pnr="$(PNR)" flow/handoff_sdc.tcl $(HANDOFF_TIMING_INPUTS)

$(HANDOFF_WORK_DIR)/%.sdc $(HANDOFF_WORK_DIR)/%_arrivals.tsv: $(HANDOFF_WORK_DIR)/transcripts.sha256
	@mkdir -p $(HANDOFF_WORK_DIR) $(HANDOFF_LOG_DIR)
	@echo "Hand-off SDC: $(firstword $(subst _, ,$*)) mode at the $(lastword $(subst _, ,$*)) corner"
	@LAYOUT_BUILD=$(LAYOUT_DIR) LAYOUT_THREADS=$(HANDOFF_THREADS) LAYOUT_CORNER=$(lastword $(subst _, ,$*)) \
	  HANDOFF_MODE=$(firstword $(subst _, ,$*)) HANDOFF_DIR=$(HANDOFF_WORK_DIR) $(PNR) flow/handoff_sdc.tcl \
	  > $(HANDOFF_LOG_DIR)/handoff_sdc_$*.log 2>&1 || { tail -20 $(HANDOFF_LOG_DIR)/handoff_sdc_$*.log; \
	  echo "Hand-off SDC: $* failed, see $(HANDOFF_LOG_DIR)/handoff_sdc_$*.log"; exit 1; }
	@grep -h "^Hand-off SDC: .*\(mean arrival\|reference\|no register\)\|^Hand-off SDC: wrote" $(HANDOFF_LOG_DIR)/handoff_sdc_$*.log

# Choose one reference register per clock for both corners
# It is the standard-cell flop whose larger offset from the mean arrival over both corners is least.
# These files carry no guard band yet.
$(HANDOFF_SINGLE_DIR)/inputs.sha256: $(HANDOFF_TRANSCRIPTS) FORCE
	+@$(HANDOFF_STAMP) $@ flow/handoff_sdc_reference.py $(HANDOFF_TRANSCRIPTS)

$(HANDOFF_SINGLE_FILES): $(HANDOFF_SINGLE_DIR)/%.sdc: $(HANDOFF_SINGLE_DIR)/inputs.sha256
	@mkdir -p $(HANDOFF_SINGLE_DIR) $(HANDOFF_LOG_DIR)
	@python3 flow/handoff_sdc_reference.py --mode $* --corners "$(HANDOFF_CORNERS)" --work $(HANDOFF_WORK_DIR) \
	  --out $@ > $(HANDOFF_LOG_DIR)/handoff_sdc_$*_one_file.log 2>&1 || { cat $(HANDOFF_LOG_DIR)/handoff_sdc_$*_one_file.log; exit 1; }
	@grep -v " at \(slow\|fast\): mean " $(HANDOFF_LOG_DIR)/handoff_sdc_$*_one_file.log

# Measure how much more slack each port group reads with one reference pin
# Both sets of constraints are timed at each corner, and the largest excess of each group and
# check over the working constraints is written to the residual table.
$(HANDOFF_WORK_DIR)/residuals.sha256: $(HANDOFF_SINGLE_FILES) FORCE
	+@$(HANDOFF_STAMP) $@ -s pnr="$(PNR)" $(HANDOFF_SINGLE_FILES) $(HANDOFF_CHECK_INPUTS)

$(HANDOFF_RESIDUALS): $(HANDOFF_WORK_DIR)/residuals.sha256
	@echo "Hand-off SDC: excess slack of one reference pin per clock over the working constraints"
	@python3 scripts/check_handoff_sdc.py --pnr "$(PNR)" --layout $(LAYOUT_DIR) --sdc-dir $(HANDOFF_SINGLE_DIR) \
	  --modes "$(HANDOFF_MODES)" --corners "$(HANDOFF_CORNERS)" --threads $(HANDOFF_THREADS) --jobs $(HANDOFF_JOBS) \
	  --out $(HANDOFF_WORK_DIR)/measure --residuals $@ > $(HANDOFF_WORK_DIR)/residuals.log 2>&1 || \
	  { grep -v " pass$$" $(HANDOFF_WORK_DIR)/residuals.log | tail -30; exit 1; }
	@grep " to +\(0\.[0-9]*[1-9]\|[1-9]\)" $(HANDOFF_WORK_DIR)/residuals.log || true
	@tail -1 $(HANDOFF_WORK_DIR)/residuals.log

handoff-sdc-residuals: $(HANDOFF_RESIDUALS)

# Write the hand-off SDC of each mode with its guard bands
$(HANDOFF_SDC_DIR)/inputs.sha256: $(HANDOFF_SINGLE_FILES) $(HANDOFF_RESIDUALS) FORCE
	+@$(HANDOFF_STAMP) $@ flow/handoff_sdc_guard.py flow/port_groups.tsv $(HANDOFF_SINGLE_FILES) $(HANDOFF_RESIDUALS)

$(HANDOFF_SDC_FILES): $(HANDOFF_SDC_DIR)/%.sdc: $(HANDOFF_SDC_DIR)/inputs.sha256
	@mkdir -p $(HANDOFF_SDC_DIR) $(HANDOFF_LOG_DIR)
	@python3 flow/handoff_sdc_guard.py --mode $* --sdc $(HANDOFF_SINGLE_DIR)/$*.sdc --residuals $(HANDOFF_RESIDUALS) \
	  --groups flow/port_groups.tsv --corners "$(HANDOFF_CORNERS)" --out $@ > $(HANDOFF_LOG_DIR)/handoff_sdc_$*_guard.log 2>&1 \
	  || { cat $(HANDOFF_LOG_DIR)/handoff_sdc_$*_guard.log; exit 1; }
	@grep "guard band *[1-9]\|wrote" $(HANDOFF_LOG_DIR)/handoff_sdc_$*_guard.log

# Write the extra view of one file per mode and corner
# Each takes the reference pins that the working constraints chose at that corner.
$(HANDOFF_CORNER_SDC_FILES): $(HANDOFF_CORNER_SDC_DIR)/%.sdc: $(HANDOFF_SINGLE_DIR)/inputs.sha256
	@mkdir -p $(HANDOFF_CORNER_SDC_DIR) $(HANDOFF_LOG_DIR)
	@python3 flow/handoff_sdc_reference.py --mode $(firstword $(subst _, ,$*)) --corners "$(HANDOFF_CORNERS)" \
	  --corner $(lastword $(subst _, ,$*)) --work $(HANDOFF_WORK_DIR) --out $@ \
	  > $(HANDOFF_LOG_DIR)/handoff_sdc_$*_file.log 2>&1 || { cat $(HANDOFF_LOG_DIR)/handoff_sdc_$*_file.log; exit 1; }
	@cat $(HANDOFF_LOG_DIR)/handoff_sdc_$*_file.log

# Time the layout with the hand-off SDC of each mode at both corners
# No endpoint may read more than 1 ps more slack than with the working constraints, and every endpoint must be met.
handoff-sdc-check: $(HANDOFF_SDC_FILES)
	@echo "Hand-off SDC of each mode against the working constraints at both corners"
	@$(CACHED_RUN) --inputs $(HANDOFF_SDC_FILES) $(HANDOFF_CHECK_INPUTS) -- \
	  python3 scripts/check_handoff_sdc.py --pnr "$(PNR)" --layout $(LAYOUT_DIR) --sdc-dir $(HANDOFF_SDC_DIR) --guarded \
	  --modes "$(HANDOFF_MODES)" --corners "$(HANDOFF_CORNERS)" --threads $(HANDOFF_THREADS) --jobs $(HANDOFF_JOBS) \
	  --out $(HANDOFF_CHECK_DIR)/guarded --rst $(HANDOFF_CHECK_DIR)/guarded/comparison.rst

# The same check on copies of the shift file with a guard band removed or raised too far, which must fail
handoff-sdc-test: $(HANDOFF_SDC_DIR)/shift.sdc
	@echo "Hand-off SDC check on copies without a guard band, which must fail"
	@$(CACHED_RUN) --inputs tests/cases/checks $(HANDOFF_SDC_DIR)/shift.sdc $(HANDOFF_CHECK_INPUTS) signoff/pending -- \
	  python3 tests/cases/checks/handoff_sdc_band_removed.py --pnr "$(PNR)" --layout $(LAYOUT_DIR) --mode shift \
	  --sdc-dir $(HANDOFF_SDC_DIR) --threads $(HANDOFF_THREADS) --jobs $(HANDOFF_JOBS) --out $(HANDOFF_CHECK_DIR)/band_removed \
	  --pending signoff/pending

# The reference writer on tables whose flops are relabelled as RAM pins or clock gates, which must stop
handoff-sdc-reference-test: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK_DIR)/func_$(corner).sdc \
  $(HANDOFF_WORK_DIR)/func_$(corner)_arrivals.tsv)
	@echo "Hand-off SDC reference writer without a standard-cell flop to choose, which must stop"
	@$(CACHED_RUN) --inputs tests/cases/checks flow/handoff_sdc_reference.py $^ tools/tools.mk -- \
	  python3 tests/cases/checks/handoff_sdc_no_flop.py --work $(HANDOFF_WORK_DIR) --mode func \
	  --out $(HANDOFF_CHECK_DIR)/no_flop

# Time the extra view at its own corner, where it must equal the working constraints within 1 ps
handoff-sdc-per-corner-check: $(HANDOFF_CORNER_SDC_FILES)
	@echo "Hand-off SDC of each mode and corner against the working constraints"
	@$(CACHED_RUN) --inputs $(HANDOFF_CORNER_SDC_FILES) $(HANDOFF_CHECK_INPUTS) -- \
	  python3 scripts/check_handoff_sdc.py --pnr "$(PNR)" --layout $(LAYOUT_DIR) --sdc-dir $(HANDOFF_CORNER_SDC_DIR) \
	  --per-corner --modes "$(HANDOFF_MODES)" --corners "$(HANDOFF_CORNERS)" --threads $(HANDOFF_THREADS) \
	  --jobs $(HANDOFF_JOBS) --out $(HANDOFF_CHECK_DIR)/per_corner --rst $(HANDOFF_CHECK_DIR)/per_corner/comparison.rst

# The same check on damaged copies of the func files, which must fail
HANDOFF_FUNC_FILES := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CORNER_SDC_DIR)/func_$(corner).sdc \
  $(HANDOFF_WORK_DIR)/func_$(corner)_arrivals.tsv)

handoff-sdc-per-corner-test: $(HANDOFF_FUNC_FILES)
	@echo "Hand-off SDC check on damaged copies of the files per corner, which must fail"
	@$(CACHED_RUN) --inputs tests/cases/checks $(HANDOFF_FUNC_FILES) $(HANDOFF_CHECK_INPUTS) -- \
	  python3 tests/cases/checks/handoff_sdc_budget_removed.py --pnr "$(PNR)" --layout $(LAYOUT_DIR) --per-corner \
	  --sdc-dir $(HANDOFF_CORNER_SDC_DIR) --arrivals $(HANDOFF_WORK_DIR) --threads $(HANDOFF_THREADS) --jobs $(HANDOFF_JOBS) \
	  --out $(HANDOFF_CHECK_DIR)/per_corner_bad

# Timing views
# Liberty at SS and FF, each from a session of its own, with the LEF abstract and the SPEF.
VIEW_TIMING_FILES := $(VIEW_DIR)/erinite_slow.lib $(VIEW_DIR)/erinite_fast.lib $(VIEW_DIR)/erinite.lef $(VIEW_DIR)/erinite.spef

$(VIEW_DIR)/timing.sha256: $(HANDOFF_FINAL) FORCE
	+@$(HANDOFF_STAMP) $@ -s pnr="$(PNR)" flow/views.tcl $(HANDOFF_TIMING_INPUTS)

$(VIEW_DIR)/erinite_slow.lib: $(VIEW_DIR)/timing.sha256
	@mkdir -p $(HANDOFF_LOG_DIR)
	@for corner in slow fast; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(VIEW_DIR) LAYOUT_BUILD=$(LAYOUT_DIR) $(PNR) flow/views.tcl \
	    > $(HANDOFF_LOG_DIR)/views_$$corner.log 2>&1 || { tail -20 $(HANDOFF_LOG_DIR)/views_$$corner.log; exit 1; }; \
	  grep -h "^Views:" $(HANDOFF_LOG_DIR)/views_$$corner.log; \
	done

$(filter-out $(VIEW_DIR)/erinite_slow.lib,$(VIEW_TIMING_FILES)): $(VIEW_DIR)/erinite_slow.lib

# Copies of the last layout
VIEW_SOURCES := $(LAYOUT_DIR)/final/erinite.gds $(LAYOUT_DIR)/final/erinite.v $(LAYOUT_DIR)/cts/scan_chains.txt

$(VIEW_DIR)/copies.sha256: $(HANDOFF_FINAL) $(LAYOUT_DIR)/final/erinite.gds FORCE
	+@$(HANDOFF_STAMP) $@ $(VIEW_SOURCES)

$(VIEW_DIR)/copies.txt: $(VIEW_DIR)/copies.sha256
	@cp $(VIEW_SOURCES) $(VIEW_DIR)/
	@echo "Views: copied $(notdir $(VIEW_SOURCES))"
	@sha256sum $(VIEW_SOURCES) > $@

# Write the pin order of the last layout and hold it to the committed one
$(VIEW_DIR)/pin_order.sha256: $(HANDOFF_FINAL) FORCE
	+@$(HANDOFF_STAMP) $@ $(LAYOUT_DIR)/final/erinite.def scripts/write_pin_order.py $(PIN_ORDER)

$(VIEW_DIR)/pin_order.txt: $(VIEW_DIR)/pin_order.sha256
	@python3 scripts/write_pin_order.py --def $(LAYOUT_DIR)/final/erinite.def --out $@.new
	@cmp -s $@.new $(PIN_ORDER) || { diff $(PIN_ORDER) $@.new | head -10; echo "Views: the final pins differ from $(PIN_ORDER)"; exit 1; }
	@mv $@.new $@
	@echo "Views: the pin order equals $(PIN_ORDER)"

# List the spare cells of the last layout
# Each spare flop takes the domain of the clock port that its clock pin reaches back through the tree.
SPARE_LIST_INPUTS := $(LAYOUT_DIR)/final/erinite.def scripts/write_spare_list.py $(HANDOFF_KIT)/lef

$(VIEW_DIR)/spare_cells.sha256: $(HANDOFF_FINAL) FORCE
	+@$(HANDOFF_STAMP) $@ $(SPARE_LIST_INPUTS)

$(VIEW_DIR)/spare_cells.txt: $(VIEW_DIR)/spare_cells.sha256
	@python3 scripts/write_spare_list.py --def $(LAYOUT_DIR)/final/erinite.def --lef-dir $(HANDOFF_KIT)/lef --out $@

# The spare list on copies of the final DEF with a spare flop's clock pin off its net or in the other domain,
# and with no spare, of which the first and the last must fail
spare-list-test: $(HANDOFF_FINAL)
	@echo "Spare list on damaged copies of the final DEF, two of which must fail"
	@$(CACHED_RUN) --inputs tests/cases/checks $(SPARE_LIST_INPUTS) -- \
	  python3 tests/cases/checks/spare_clock_damaged.py --def $(LAYOUT_DIR)/final/erinite.def \
	  --lef-dir $(HANDOFF_KIT)/lef --out $(LAYOUT_DIR)/checks/spare_list

# Hand over every view
views: $(VIEW_TIMING_FILES) $(VIEW_DIR)/copies.txt $(VIEW_DIR)/pin_order.txt $(VIEW_DIR)/spare_cells.txt \
  $(HANDOFF_SDC_FILES) $(HANDOFF_CORNER_SDC_FILES)
	@echo "Views: $(VIEW_DIR) holds the timing views, the GDS, the netlist, the scan chains, the pin order, the spare cells,"
	@echo "Views: one SDC per mode in $(HANDOFF_SDC_DIR) and one per mode and corner in $(HANDOFF_CORNER_SDC_DIR)"

FORCE:
