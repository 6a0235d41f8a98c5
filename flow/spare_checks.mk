# Spare checks and picture of the release 1.3 metal-only ECO

# ECO layout and its lists
# The ECO keeps the placement of release 1.2, so the floorplan items and the spare grid read the
# released placed DEF. SPARE_ECO_LAYOUT can point the targets at another copy of the ECO layout.
SPARE_ECO_LAYOUT ?= $(ECO_LAYOUT)
SPARE_ECO_FINAL = $(SPARE_ECO_LAYOUT)/final/erinite.def
SPARE_ECO_USED = $(SPARE_ECO_LAYOUT)/final/used_spares.txt
SPARE_ECO_CHANGED = $(SPARE_ECO_LAYOUT)/final/changed_nets.txt
SPARE_ECO_CHAINS = $(SPARE_ECO_LAYOUT)/cts/scan_chains.txt
SPARE_ECO_PLACED = $(BUILD)/place/erinite.def
SPARE_ECO_PICTURE ?= doc/eco_1_3.png
SPARE_ECO_KIT = $(FLOW_HOME)/platforms/asap7
SPARE_ECO_CHECK = python3 scripts/check_floorplan.py --settings flow/settings.tcl --frozen --pin-order doc/pin_order.txt
SPARE_ECO_INPUTS = scripts/check_floorplan.py scripts/write_spare_list.py scripts/write_pin_order.py flow/settings.tcl \
  doc/pin_order.txt $(SPARE_ECO_KIT) tools/tools.mk $(SPARE_ECO_PLACED) $(SPARE_ECO_FINAL) $(SPARE_ECO_USED) \
  $(SPARE_ECO_CHAINS)

.PHONY: check-floorplan-eco check-spares-eco-test eco-picture

# Keep the records with the ECO layout
check-floorplan-eco check-spares-eco-test: CHECK_RECORD = $(SPARE_ECO_LAYOUT)/checks/cached

# Hold the ECO layout to the floorplan targets and its spares to release 1.2, but for the used ones
check-floorplan-eco: $(SPARE_ECO_LAYOUT)/final/erinite.odb
	@echo "Floorplan and spare checks on the ECO layout with its used spares"
	@$(CACHED_RUN) --inputs $(SPARE_ECO_INPUTS) -- \
	  $(SPARE_ECO_CHECK) --def $(SPARE_ECO_PLACED) --spares $(SPARE_ECO_FINAL) --chains $(SPARE_ECO_CHAINS) \
	  --used-spares $(SPARE_ECO_USED)

# Show that the spare items fail on an unlisted spare connected and on a listed input left tied
check-spares-eco-test: $(SPARE_ECO_LAYOUT)/final/erinite.odb
	@echo "Spare items with the used list on two damaged copies of the ECO layout, which must fail"
	@$(CACHED_RUN) --inputs tests/cases/checks $(SPARE_ECO_INPUTS) -- \
	  python3 tests/cases/checks/spares_eco_damaged.py --place $(SPARE_ECO_PLACED) --final $(SPARE_ECO_FINAL) \
	  --used $(SPARE_ECO_USED) --settings flow/settings.tcl --chains $(SPARE_ECO_CHAINS) \
	  --out $(SPARE_ECO_LAYOUT)/checks/spares_eco

# Draw the ECO on the routed layout for the documentation
eco-picture: $(SPARE_ECO_LAYOUT)/final/erinite.odb
	@python3 flow/eco_picture.py --def $(SPARE_ECO_FINAL) --used $(SPARE_ECO_USED) --changed-nets $(SPARE_ECO_CHANGED) \
	  --out $(SPARE_ECO_PICTURE)
