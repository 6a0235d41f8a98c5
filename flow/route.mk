# Layout stages after placement

ROUTE_THREADS ?= 8
ROUTE_ENV := LAYOUT_BUILD=$(LAYOUT_DIR) LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_THREADS=$(ROUTE_THREADS)
ROUTE_COMMON := flow/load_modes.tcl flow/settings.tcl $(wildcard constraints/*.sdc)
ROUTE_PROGRESS := ^Clock tree:\|^Route:\|^Final:\|^ECO:\|^Report:\|^Saved

# Run one stage script after placement, flow/$(2).tcl, into the stage's folder $(1) and its log
define route_stage
	@mkdir -p $(LAYOUT_DIR)/$(1)
	@echo "Layout: $(1)"
	@$(ROUTE_ENV) $(PNR) flow/$(2).tcl > $(LAYOUT_DIR)/$(1)/$(2).log 2>&1 || \
	  (grep -h "$(ROUTE_PROGRESS)" $(LAYOUT_DIR)/$(1)/$(2).log; tail -20 $(LAYOUT_DIR)/$(1)/$(2).log; \
	   echo "Layout: $(1) failed, see $(LAYOUT_DIR)/$(1)/$(2).log"; exit 1)
	@grep -h "$(ROUTE_PROGRESS)" $(LAYOUT_DIR)/$(1)/$(2).log
endef

.PHONY: cts global route final gds eco layout-picture floorplan-picture

cts: $(LAYOUT_DIR)/cts/erinite.odb
global: $(LAYOUT_DIR)/global/erinite.odb
route: $(LAYOUT_DIR)/route/erinite.odb
final: $(LAYOUT_DIR)/final/erinite.odb
gds: $(LAYOUT_DIR)/final/erinite.gds

$(LAYOUT_DIR)/cts/erinite.odb: $(LAYOUT_DIR)/place/erinite.odb flow/cts.tcl $(ROUTE_COMMON)
	$(call route_stage,cts,cts)

$(LAYOUT_DIR)/global/erinite.odb: $(LAYOUT_DIR)/cts/erinite.odb flow/global_route.tcl
	$(call route_stage,global,global_route)

$(LAYOUT_DIR)/route/erinite.odb: $(LAYOUT_DIR)/global/erinite.odb flow/route.tcl
	$(call route_stage,route,route)

$(LAYOUT_DIR)/final/erinite.odb: $(LAYOUT_DIR)/route/erinite.odb flow/final.tcl
	$(call route_stage,final,final)

$(LAYOUT_DIR)/final/erinite.gds: $(LAYOUT_DIR)/final/erinite.odb flow/gds.py
	@echo "Layout: GDS"
	@python3 flow/gds.py --def $(LAYOUT_DIR)/final/erinite.def --out $@

# Repair the last misses on the final layout
# The ECO's result replaces the final checkpoint, and the GDS is streamed again from it.
eco: $(LAYOUT_DIR)/final/erinite.odb
	$(call route_stage,eco,eco)
	@cp $(LAYOUT_DIR)/eco/erinite.odb $(LAYOUT_DIR)/eco/erinite.def $(LAYOUT_DIR)/eco/erinite.v $(LAYOUT_DIR)/final/
	@echo "Layout: the ECO replaced $(LAYOUT_DIR)/final"
	@python3 flow/gds.py --def $(LAYOUT_DIR)/final/erinite.def --out $(LAYOUT_DIR)/final/erinite.gds

# Draw the final layout for the documentation
layout-picture: $(LAYOUT_DIR)/final/erinite.gds
	@python3 flow/picture.py --gds $< --out doc/layout.png

# Draw the final floorplan by unit for the README
floorplan-picture: $(LAYOUT_DIR)/final/erinite.def
	@python3 flow/floorplan_picture.py --def $< --out doc/floorplan.png
