# Timing summary by mode, corner and path group

ifndef PNR
$(error PNR is not set: include the tools make file ahead of flow/timing_summary.mk)
endif

LAYOUT_DIR ?= build/erinite
TIMING_DIR ?= $(LAYOUT_DIR)/timing
TIMING_RUN ?= $(LAYOUT_DIR)
TIMING_SPEF ?=
TIMING_THREADS ?= 4
TIMING_CORNERS := slow fast
TIMING_WRITER := python3 scripts/write_timing_summary.py
TIMING_CHECK_DIR ?= build/checks/timing_summary

.PHONY: timing-summary timing-summary-test

# Time each corner in a session of its own, then write the tables
TIMING_INPUTS := flow/timing_summary.tcl flow/settings.tcl scripts/write_timing_summary.py constraints \
  /opt/signoff/sdc.tcl $(LAYOUT_DIR)/final/erinite.odb $(TIMING_SPEF) $(FLOW_HOME)/platforms/asap7 tools/tools.mk
TIMING_TABLES := $(foreach corner,$(TIMING_CORNERS),$(TIMING_DIR)/timing_$(corner).tsv)

timing-summary: $(LAYOUT_DIR)/final/erinite.odb
	@mkdir -p $(TIMING_DIR)
	@$(CACHED_RUN) --inputs $(TIMING_INPUTS) --outputs $(TIMING_TABLES) $(TIMING_DIR)/timing_tables.rst -- \
	  $(CHECK_SHELL) ' \
	  for corner in $(TIMING_CORNERS); do \
	    rm -f $(TIMING_DIR)/timing_$$corner.tsv; \
	    TIMING_CORNER=$$corner TIMING_DIR=$(TIMING_DIR) TIMING_SPEF=$(TIMING_SPEF) LAYOUT_BUILD=$(LAYOUT_DIR) \
	      LAYOUT_THREADS=$(TIMING_THREADS) $(PNR) flow/timing_summary.tcl > $(TIMING_DIR)/timing_$$corner.log 2>&1 || \
	      { tail -20 $(TIMING_DIR)/timing_$$corner.log; echo "Timing summary: the $$corner session failed"; exit 1; }; \
	    grep -h "^Timing summary:" $(TIMING_DIR)/timing_$$corner.log; \
	  done && \
	  $(TIMING_WRITER) --run "$(TIMING_RUN)" --out $(TIMING_DIR)/timing_tables.rst $(TIMING_TABLES)'

# Show that the writer refuses damaged tables
timing-summary-test:
	@echo "Timing summary tables that are damaged four ways, each of which must fail"
	@$(CACHED_RUN) --inputs tests/cases/checks scripts/write_timing_summary.py $(TIMING_TABLES) tools/tools.mk -- \
	  python3 tests/cases/checks/timing_summary_damaged.py --tables $(TIMING_DIR) --out $(TIMING_CHECK_DIR)
