# Layout stages

ifndef PNR
$(error PNR is not set: include the tools make file ahead of flow/layout.mk)
endif

LAYOUT_DIR ?= build/erinite
LAYOUT_NETLIST ?= build/erinite/synth/erinite.v
LAYOUT_COMMON := flow/load.tcl flow/settings.tcl
LAYOUT_MODES := func shift capture
LAYOUT_ENV := LAYOUT_BUILD=$(LAYOUT_DIR) LAYOUT_NETLIST=$(LAYOUT_NETLIST)
LAYOUT_STAMP := scripts/content_stamp.sh

# Run one stage script into its own folder and log
define layout_stage
	@mkdir -p $(LAYOUT_DIR)/$(1)
	@echo "Layout: $(1)"
	@$(LAYOUT_ENV) $(PNR) flow/$(1).tcl > $(LAYOUT_DIR)/$(1)/$(1).log 2>&1 || \
	  (tail -20 $(LAYOUT_DIR)/$(1)/$(1).log; echo "Layout: $(1) failed, see $(LAYOUT_DIR)/$(1)/$(1).log"; exit 1)
	@grep -h "^Floorplan:\|^Power grid:\|^Scan:\|^Place:\|^Spares:\|^Saved" $(LAYOUT_DIR)/$(1)/$(1).log | grep -v "^Scan: plain "
endef

.PHONY: floorplan pdn scan place spares place-timing place-picture check-floorplan check-floorplan-test check-spares-test check-pin-order-test FORCE

floorplan: $(LAYOUT_DIR)/floorplan/erinite.odb
pdn: $(LAYOUT_DIR)/pdn/erinite.odb
scan: $(LAYOUT_DIR)/scan/erinite.odb
place: $(LAYOUT_DIR)/place/erinite.odb
spares: $(LAYOUT_DIR)/spares/erinite.odb

# Stamp each stage's inputs
# A stamp is rewritten only when the content of the stage's inputs changes, so a stage is redone
# for new content and not for a new date. Each stage after the floorplan hashes the database of
# the stage before it.
$(LAYOUT_DIR)/floorplan/inputs.sha256: $(LAYOUT_NETLIST) FORCE
	+@$(LAYOUT_STAMP) $@ $(LAYOUT_NETLIST) flow/floorplan.tcl $(LAYOUT_COMMON) $(wildcard constraints/*.sdc)

$(LAYOUT_DIR)/pdn/inputs.sha256: $(LAYOUT_DIR)/floorplan/erinite.odb FORCE
	+@$(LAYOUT_STAMP) $@ $< flow/pdn.tcl $(LAYOUT_COMMON)

$(LAYOUT_DIR)/scan/inputs.sha256: $(LAYOUT_DIR)/pdn/erinite.odb FORCE
	+@$(LAYOUT_STAMP) $@ $< flow/scan.tcl $(LAYOUT_COMMON)

$(LAYOUT_DIR)/place/inputs.sha256: $(LAYOUT_DIR)/scan/erinite.odb FORCE
	+@$(LAYOUT_STAMP) $@ $< flow/place.tcl $(LAYOUT_COMMON) $(wildcard constraints/*.sdc)

$(LAYOUT_DIR)/spares/inputs.sha256: $(LAYOUT_DIR)/place/erinite.odb FORCE
	+@$(LAYOUT_STAMP) $@ $< flow/spares.tcl flow/load_modes.tcl $(LAYOUT_COMMON)

# Run the stages
$(LAYOUT_DIR)/floorplan/erinite.odb: $(LAYOUT_DIR)/floorplan/inputs.sha256
	$(call layout_stage,floorplan)

$(LAYOUT_DIR)/pdn/erinite.odb: $(LAYOUT_DIR)/pdn/inputs.sha256
	$(call layout_stage,pdn)

$(LAYOUT_DIR)/scan/erinite.odb: $(LAYOUT_DIR)/scan/inputs.sha256
	$(call layout_stage,scan)

$(LAYOUT_DIR)/place/erinite.odb: $(LAYOUT_DIR)/place/inputs.sha256
	$(call layout_stage,place)

$(LAYOUT_DIR)/spares/erinite.odb: $(LAYOUT_DIR)/spares/inputs.sha256
	$(call layout_stage,spares)

FORCE:

# Report placed timing in every mode
place-timing: $(LAYOUT_DIR)/place/erinite.odb
	@for mode in $(LAYOUT_MODES); do \
	  $(LAYOUT_ENV) LAYOUT_STAGE=place LAYOUT_MODE=$$mode $(PNR) flow/report_timing.tcl \
	    > $(LAYOUT_DIR)/place/timing_$$mode.log 2>&1 || { tail -20 $(LAYOUT_DIR)/place/timing_$$mode.log; exit 1; }; \
	  grep -h "^Timing:" $(LAYOUT_DIR)/place/timing_$$mode.log; \
	done

# Draw the placed design
place-picture: $(LAYOUT_DIR)/place/erinite.odb
	@LAYOUT_BUILD=$(LAYOUT_DIR) LAYOUT_STAGE=place QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/picture.tcl > $(LAYOUT_DIR)/place/picture.log 2>&1 || \
	  { tail -20 $(LAYOUT_DIR)/place/picture.log; exit 1; }
	@grep -h "^Picture:" $(LAYOUT_DIR)/place/picture.log

# Hold the placed design to the floorplan targets, the frozen outline and the committed pin order,
# and the final layout's spare cells to their grid, mix, ties, chains and clocks
PIN_ORDER := doc/pin_order.txt
FLOORPLAN_CHECK := python3 scripts/check_floorplan.py --settings flow/settings.tcl --frozen --pin-order $(PIN_ORDER)
FLOORPLAN_CHECK_INPUTS := scripts/check_floorplan.py flow/settings.tcl $(PIN_ORDER) $(FLOW_HOME)/platforms/asap7 tools/tools.mk

SPARE_CHECK_INPUTS := $(LAYOUT_DIR)/place/erinite.def $(LAYOUT_DIR)/final/erinite.def $(LAYOUT_DIR)/cts/scan_chains.txt

check-floorplan: $(LAYOUT_DIR)/place/erinite.odb $(LAYOUT_DIR)/final/erinite.odb
	@$(CACHED_RUN) --inputs $(FLOORPLAN_CHECK_INPUTS) $(SPARE_CHECK_INPUTS) -- \
	  $(FLOORPLAN_CHECK) --def $(LAYOUT_DIR)/place/erinite.def \
	  --spares $(LAYOUT_DIR)/final/erinite.def --chains $(LAYOUT_DIR)/cts/scan_chains.txt

# Show that the spare items fail on damaged copies of the final DEF
check-spares-test: $(LAYOUT_DIR)/place/erinite.odb $(LAYOUT_DIR)/final/erinite.odb
	@echo "Spare items of the floorplan check on three damaged copies of the final DEF, which must fail"
	@$(CACHED_RUN) --inputs tests/cases/checks $(FLOORPLAN_CHECK_INPUTS) $(SPARE_CHECK_INPUTS) -- \
	  python3 tests/cases/checks/spares_damaged.py --place $(LAYOUT_DIR)/place/erinite.def \
	  --final $(LAYOUT_DIR)/final/erinite.def --settings flow/settings.tcl \
	  --chains $(LAYOUT_DIR)/cts/scan_chains.txt --out $(LAYOUT_DIR)/checks/spares

# Show that the check fails on a damaged floorplan
check-floorplan-test:
	@mkdir -p $(LAYOUT_DIR)
	@$(CACHED_RUN) --inputs $(FLOORPLAN_CHECK_INPUTS) tests/cases/floorplan_bad.def -- $(CHECK_SHELL) ' \
	  if $(FLOORPLAN_CHECK) --def tests/cases/floorplan_bad.def > $(LAYOUT_DIR)/floorplan_bad.log; then \
	    cat $(LAYOUT_DIR)/floorplan_bad.log; echo "Floorplan check passed a bad floorplan"; exit 1; fi; \
	  cat $(LAYOUT_DIR)/floorplan_bad.log; \
	  grep -q "^0 passed, 13 failed$$" $(LAYOUT_DIR)/floorplan_bad.log || \
	    { echo "Floorplan check missed a fault of the bad floorplan"; exit 1; }; \
	  echo "Floorplan check failed the bad floorplan as expected"'

# Show that the check fails on the placed DEF with two pins swapped
check-pin-order-test: $(LAYOUT_DIR)/place/erinite.odb
	@echo "Floorplan check on the placed DEF with two pins swapped, which must fail"
	@$(CACHED_RUN) --inputs tests/cases/checks $(FLOORPLAN_CHECK_INPUTS) $(LAYOUT_DIR)/place/erinite.def -- \
	  python3 tests/cases/checks/pin_order_swapped.py --def $(LAYOUT_DIR)/place/erinite.def --settings flow/settings.tcl \
	  --pin-order $(PIN_ORDER) --out $(LAYOUT_DIR)/checks/pin_order
