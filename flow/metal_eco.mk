# Release 1.3 metal-only ECO on the routed layout of release 1.2

ifndef PNR
$(error PNR is not set: include the tools make file ahead of flow/metal_eco.mk)
endif

ECO_LAYOUT := build/erinite_eco
ECO_RELEASED := build/erinite
ECO_PATCHES := eco/rtl.patch eco/interface.patch eco/model.patch eco/bench.patch
ECO_TREE := $(ECO_LAYOUT)/tree
ECO_DESIGN := $(ECO_LAYOUT)/design.json
ECO_SYNTH := $(ECO_LAYOUT)/synth
ECO_CHANGED := $(ECO_LAYOUT)/changed
ECO_THREADS ?= 8
ECO_STAMP := scripts/content_stamp.sh
ECO_KIT := $(FLOW_HOME)/platforms/asap7
ECO_PROGRESS := ^ECO\|^Report:\|^Saved
ECO_COMMON := flow/load_modes.tcl flow/settings.tcl $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl $(ECO_KIT)

.PHONY: eco-tree eco-synth eco-changed metal-eco

eco-tree: $(ECO_DESIGN)
eco-synth: $(ECO_SYNTH)/erinite.v
eco-changed: $(ECO_CHANGED)/registers.txt
metal-eco: $(ECO_LAYOUT)/final/erinite.odb $(ECO_LAYOUT)/final/erinite.gds

# Copy the frozen sources and apply the patches
$(ECO_LAYOUT)/tree.sha256: FORCE
	@mkdir -p $(ECO_LAYOUT)
	+@$(ECO_STAMP) $@ design.json rtl tb model tests/cases doc/interface.rst scripts/eco_tree.py $(ECO_PATCHES)

$(ECO_DESIGN): $(ECO_LAYOUT)/tree.sha256
	@python3 scripts/eco_tree.py --tree $(ECO_TREE) --design $@ $(ECO_PATCHES)

# Synthesize the patched copy with the unchanged script
$(ECO_SYNTH)/inputs.sha256: $(ECO_DESIGN) FORCE
	@mkdir -p $(ECO_SYNTH)
	+@$(ECO_STAMP) $@ -s top=$(SYNTH_TOP) $(ECO_DESIGN) $(ECO_TREE)/rtl $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk

$(ECO_SYNTH)/run/erinite.v: $(ECO_SYNTH)/inputs.sha256
	@echo "Synthesis: release 1.3 copy"
	@mkdir -p $(ECO_SYNTH)/run
	@$(SYNTH) $(SYNTH_SCRIPT) $(ECO_SYNTH)/run $(SYNTH_TOP) flat \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))') 2>&1 \
	  | tee $(ECO_SYNTH)/run/synth.log | { grep --line-buffered -E '$(SYNTH_PROGRESS)' || true; }

$(ECO_SYNTH)/erinite.v: $(ECO_SYNTH)/run/erinite.v
	@if cmp -s $< $@; then touch $@; echo "Synthesis: release 1.3 netlist unchanged"; else cp $< $@; \
	  echo "Synthesis: wrote $@"; fi

# List the changed registers
$(ECO_CHANGED)/registers.sha256: $(ECO_SYNTH)/erinite.v $(BUILD)/synth/erinite.v FORCE
	@mkdir -p $(ECO_CHANGED)
	+@$(ECO_STAMP) $@ $(ECO_SYNTH)/erinite.v $(BUILD)/synth/erinite.v tools/changed_registers.py \
	  tools/run_equivalence.py tools/tools.mk

$(ECO_CHANGED)/registers.txt: $(ECO_CHANGED)/registers.sha256
	@$(CHANGED_REGISTERS) --frozen $(BUILD)/synth/erinite.v --changed $(ECO_SYNTH)/erinite.v \
	  --out $(ECO_CHANGED)/equivalence --list $@ --threads 4 --budget 240

# List the spares of the release 1.2 layout
ECO_SPARES := $(ECO_LAYOUT)/spares/spare_cells.txt

$(ECO_LAYOUT)/spares/inputs.sha256: $(ECO_RELEASED)/final/erinite.odb FORCE
	@mkdir -p $(ECO_LAYOUT)/spares
	+@$(ECO_STAMP) $@ $(ECO_RELEASED)/final/erinite.def scripts/write_spare_list.py $(ECO_KIT)/lef

$(ECO_SPARES): $(ECO_LAYOUT)/spares/inputs.sha256
	@python3 scripts/write_spare_list.py --def $(ECO_RELEASED)/final/erinite.def --lef-dir $(ECO_KIT)/lef --out $@

# Connect the spares on the release 1.2 routed database
$(ECO_LAYOUT)/eco/inputs.sha256: $(ECO_RELEASED)/final/erinite.odb $(ECO_CHANGED)/registers.txt $(ECO_SPARES) FORCE
	@mkdir -p $(ECO_LAYOUT)/eco
	+@$(ECO_STAMP) $@ -s threads=$(ECO_THREADS) -s "pnr=$(PNR)" $(ECO_RELEASED)/final/erinite.odb \
	  $(ECO_CHANGED)/registers.txt $(ECO_SPARES) flow/metal_eco.tcl $(ECO_COMMON)

$(ECO_LAYOUT)/eco/erinite.odb: $(ECO_LAYOUT)/eco/inputs.sha256
	@echo "Layout: metal-only ECO on $(ECO_RELEASED)/final"
	@LAYOUT_BUILD=$(ECO_LAYOUT) LAYOUT_THREADS=$(ECO_THREADS) ECO_START=$(ECO_RELEASED)/final/erinite.odb \
	  ECO_REGISTERS=$(ECO_CHANGED)/registers.txt ECO_SPARES=$(ECO_SPARES) \
	  $(PNR) flow/metal_eco.tcl > $(ECO_LAYOUT)/eco/eco.log 2>&1 || \
	  (grep -h "$(ECO_PROGRESS)" $(ECO_LAYOUT)/eco/eco.log; tail -20 $(ECO_LAYOUT)/eco/eco.log; \
	   echo "Layout: metal-only ECO failed, see $(ECO_LAYOUT)/eco/eco.log"; exit 1)
	@grep -h "$(ECO_PROGRESS)" $(ECO_LAYOUT)/eco/eco.log

# Publish the ECO layout in the release 1.2 layout's form
# The clock tree and the scan chains are those of release 1.2, so its chain list and tree database
# stand for the ECO layout too.
ECO_FINAL_FILES := erinite.odb erinite.def erinite.v used_spares.txt changed_nets.txt register_names.txt

$(ECO_LAYOUT)/final/inputs.sha256: $(ECO_LAYOUT)/eco/erinite.odb FORCE
	@mkdir -p $(ECO_LAYOUT)/final $(ECO_LAYOUT)/cts
	+@$(ECO_STAMP) $@ $(addprefix $(ECO_LAYOUT)/eco/,$(ECO_FINAL_FILES)) $(ECO_RELEASED)/cts/scan_chains.txt \
	  $(ECO_RELEASED)/cts/erinite.odb

$(ECO_LAYOUT)/final/erinite.odb: $(ECO_LAYOUT)/final/inputs.sha256
	@for file in $(ECO_FINAL_FILES); do \
	  cmp -s $(ECO_LAYOUT)/eco/$$file $(ECO_LAYOUT)/final/$$file || \
	    { cp $(ECO_LAYOUT)/eco/$$file $(ECO_LAYOUT)/final/$$file && echo "Layout: ECO final/$$file"; }; \
	done
	@for file in scan_chains.txt erinite.odb; do \
	  cmp -s $(ECO_RELEASED)/cts/$$file $(ECO_LAYOUT)/cts/$$file || cp $(ECO_RELEASED)/cts/$$file $(ECO_LAYOUT)/cts/$$file; \
	done
	@test $@ -nt $< || touch -r $@ $<

$(ECO_LAYOUT)/final/gds.sha256: $(ECO_LAYOUT)/final/erinite.odb FORCE
	+@$(ECO_STAMP) $@ $(ECO_LAYOUT)/final/erinite.def flow/gds.py $(ECO_KIT)

$(ECO_LAYOUT)/final/erinite.gds: $(ECO_LAYOUT)/final/gds.sha256
	@echo "Layout: ECO GDS"
	@python3 flow/gds.py --def $(ECO_LAYOUT)/final/erinite.def --out $@

# Checks of the release 1.3 copy
.PHONY: eco-bench-frozen-rtl

# The patched bench on the frozen RTL, which must fail in the runs that test the change
eco-bench-frozen-rtl: $(ECO_DESIGN)
	@echo "Release 1.3 bench on the frozen RTL, whose runs of the SCAN_PITCH change must fail"
	@$(CACHED_RUN) --inputs tests/cases/checks/eco_bench_frozen_rtl.py design.json rtl tb/models $(ECO_TREE) \
	  tools/tools.mk -- python3 tests/cases/checks/eco_bench_frozen_rtl.py --simulator "$(SIM)" --design design.json \
	  --eco-design $(ECO_DESIGN) --out build/checks/eco_bench_frozen_rtl

# Hold the wiring of every other net
# The allowance is that of the nets_rerouted goal in signoff/erinite_eco.toml: 150 nets less the 95
# that the ECO changes.
ECO_WIRING_ALLOWANCE := 55
ECO_WIRING_INPUTS := scripts/check_eco_wiring.py $(ECO_RELEASED)/final/erinite.def $(ECO_LAYOUT)/final/erinite.def \
  $(ECO_LAYOUT)/final/changed_nets.txt

.PHONY: check-eco-wiring check-eco-wiring-test

check-eco-wiring: $(ECO_LAYOUT)/final/erinite.odb
	@echo "Wiring of the ECO layout against release 1.2"
	@$(CACHED_RUN) --inputs $(ECO_WIRING_INPUTS) -- python3 scripts/check_eco_wiring.py \
	  --start $(ECO_RELEASED)/final/erinite.def --eco $(ECO_LAYOUT)/final/erinite.def \
	  --changed $(ECO_LAYOUT)/final/changed_nets.txt --allowance $(ECO_WIRING_ALLOWANCE)

# The same check on a copy with one clock wire moved, which must fail
check-eco-wiring-test: $(ECO_LAYOUT)/final/erinite.odb
	@echo "Wiring check on a copy of the ECO layout with one clock wire moved, which must fail"
	@$(CACHED_RUN) --inputs tests/cases/checks/eco_wiring_damaged.py $(ECO_WIRING_INPUTS) -- \
	  python3 tests/cases/checks/eco_wiring_damaged.py --start $(ECO_RELEASED)/final/erinite.def \
	  --eco $(ECO_LAYOUT)/final/erinite.def --changed $(ECO_LAYOUT)/final/changed_nets.txt \
	  --allowance $(ECO_WIRING_ALLOWANCE) --out $(ECO_LAYOUT)/checks/eco_wiring
