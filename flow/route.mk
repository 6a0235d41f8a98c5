# Layout stages after placement

ROUTE_THREADS ?= 8
ROUTE_ENV := LAYOUT_BUILD=$(LAYOUT_DIR) LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_THREADS=$(ROUTE_THREADS)
ROUTE_KIT := $(FLOW_HOME)/platforms/asap7
ROUTE_SDC_HELPER := /opt/signoff/sdc.tcl
ROUTE_COMMON := flow/load_modes.tcl flow/settings.tcl $(wildcard constraints/*.sdc) $(ROUTE_SDC_HELPER) $(ROUTE_KIT)
ROUTE_PROGRESS := ^Clock tree:\|^Route:\|^Final:\|^ECO:\|^Report:\|^Saved
ROUTE_STAMP := scripts/content_stamp.sh

# Stamp a stage's inputs with the settings that change its result
# A run repeats exactly only at the same thread count, so the count is part of the stamp.
ROUTE_SETTINGS := -s threads=$(ROUTE_THREADS) -s "pnr=$(PNR)"

# Run one stage script after placement, flow/$(2).tcl, into the stage's folder $(1) and its log
define route_stage
	@mkdir -p $(LAYOUT_DIR)/$(1)
	@echo "Layout: $(1)"
	@$(ROUTE_ENV) $(PNR) flow/$(2).tcl > $(LAYOUT_DIR)/$(1)/$(2).log 2>&1 || \
	  (grep -h "$(ROUTE_PROGRESS)" $(LAYOUT_DIR)/$(1)/$(2).log; tail -20 $(LAYOUT_DIR)/$(1)/$(2).log; \
	   echo "Layout: $(1) failed, see $(LAYOUT_DIR)/$(1)/$(2).log"; exit 1)
	@grep -h "$(ROUTE_PROGRESS)" $(LAYOUT_DIR)/$(1)/$(2).log
endef

.PHONY: cts global route fill eco final gds layout-picture floorplan-picture

cts: $(LAYOUT_DIR)/cts/erinite.odb
global: $(LAYOUT_DIR)/global/erinite.odb
route: $(LAYOUT_DIR)/route/erinite.odb
fill: $(LAYOUT_DIR)/fill/erinite.odb
eco: final
final: $(LAYOUT_DIR)/final/erinite.odb $(LAYOUT_DIR)/final/erinite.gds
gds: $(LAYOUT_DIR)/final/erinite.gds

# Stamp each stage's inputs
# Each stage hashes the database of the stage before it and every other file that it reads.
# The cts stage also reads the chain order of placement, and detailed routing the route guides.
$(LAYOUT_DIR)/cts/inputs.sha256: $(LAYOUT_DIR)/spares/erinite.odb FORCE
	+@$(ROUTE_STAMP) $@ $(ROUTE_SETTINGS) $< $(LAYOUT_DIR)/place/scan_chains.txt flow/cts.tcl $(ROUTE_COMMON)

$(LAYOUT_DIR)/global/inputs.sha256: $(LAYOUT_DIR)/cts/erinite.odb FORCE
	+@$(ROUTE_STAMP) $@ $(ROUTE_SETTINGS) $< flow/global_route.tcl $(ROUTE_COMMON)

$(LAYOUT_DIR)/route/inputs.sha256: $(LAYOUT_DIR)/global/erinite.odb FORCE
	+@$(ROUTE_STAMP) $@ $(ROUTE_SETTINGS) $< $(LAYOUT_DIR)/global/erinite.guide flow/route.tcl $(ROUTE_COMMON)

$(LAYOUT_DIR)/fill/inputs.sha256: $(LAYOUT_DIR)/route/erinite.odb FORCE
	+@$(ROUTE_STAMP) $@ $(ROUTE_SETTINGS) $< flow/fill.tcl $(ROUTE_COMMON)

$(LAYOUT_DIR)/eco/inputs.sha256: $(LAYOUT_DIR)/fill/erinite.odb FORCE
	+@$(ROUTE_STAMP) $@ $(ROUTE_SETTINGS) $< flow/eco.tcl $(ROUTE_COMMON)

# Run the stages
$(LAYOUT_DIR)/cts/erinite.odb: $(LAYOUT_DIR)/cts/inputs.sha256
	$(call route_stage,cts,cts)

$(LAYOUT_DIR)/global/erinite.odb: $(LAYOUT_DIR)/global/inputs.sha256
	$(call route_stage,global,global_route)

$(LAYOUT_DIR)/route/erinite.odb: $(LAYOUT_DIR)/route/inputs.sha256
	$(call route_stage,route,route)

# Fill the routed rows
$(LAYOUT_DIR)/fill/erinite.odb: $(LAYOUT_DIR)/fill/inputs.sha256
	$(call route_stage,fill,fill)

# Repair the last misses on the filled layout
$(LAYOUT_DIR)/eco/erinite.odb: $(LAYOUT_DIR)/eco/inputs.sha256
	$(call route_stage,eco,eco)

# Publish the last layout in final
# A file is copied only when its content differs, so an ECO that gives the same layout leaves final
# and the checks on it as they are. When the database itself is unchanged, the stamp takes its date,
# so that make does not compare the files again on every call.
FINAL_FILES := erinite.odb erinite.def erinite.v

$(LAYOUT_DIR)/final/inputs.sha256: $(LAYOUT_DIR)/eco/erinite.odb FORCE
	+@$(ROUTE_STAMP) $@ $(addprefix $(LAYOUT_DIR)/eco/,$(FINAL_FILES))

$(LAYOUT_DIR)/final/erinite.odb: $(LAYOUT_DIR)/final/inputs.sha256
	@for file in $(FINAL_FILES); do \
	  if cmp -s $(LAYOUT_DIR)/eco/$$file $(LAYOUT_DIR)/final/$$file; then \
	    echo "Layout: final/$$file unchanged"; \
	  else \
	    cp $(LAYOUT_DIR)/eco/$$file $(LAYOUT_DIR)/final/$$file && echo "Layout: final/$$file from the ECO"; \
	  fi; \
	done
	@test $@ -nt $< || touch -r $@ $<

# Stream the GDS
$(LAYOUT_DIR)/final/gds.sha256: $(LAYOUT_DIR)/final/erinite.odb FORCE
	+@$(ROUTE_STAMP) $@ $(LAYOUT_DIR)/final/erinite.def flow/gds.py $(ROUTE_KIT)

$(LAYOUT_DIR)/final/erinite.gds: $(LAYOUT_DIR)/final/gds.sha256
	@echo "Layout: GDS"
	@python3 flow/gds.py --def $(LAYOUT_DIR)/final/erinite.def --out $@

# Draw the final layout for the documentation
layout-picture: $(LAYOUT_DIR)/final/erinite.gds
	@python3 flow/picture.py --gds $< --out doc/layout.png

# Draw the final floorplan by unit for the README
floorplan-picture: $(LAYOUT_DIR)/final/erinite.odb
	@python3 flow/floorplan_picture.py --def $(LAYOUT_DIR)/final/erinite.def --out doc/floorplan.png
