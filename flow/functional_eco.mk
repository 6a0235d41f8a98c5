# Release 1.1 functional ECO on the released layout

ifndef PNR
$(error PNR is not set: include the tools make file ahead of flow/functional_eco.mk)
endif

ECO_LAYOUT := build/erinite_eco
ECO_RELEASED := build/erinite
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_TREE := $(ECO_LAYOUT)/tree
ECO_DESIGN := $(ECO_LAYOUT)/design.json
ECO_SYNTH := $(ECO_LAYOUT)/synth
ECO_CHANGED := $(ECO_LAYOUT)/changed
ECO_THREADS ?= 8
ECO_STAMP := scripts/content_stamp.sh
ECO_KIT := $(FLOW_HOME)/platforms/asap7
ECO_LEFS := $(addprefix $(ECO_KIT)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)
ECO_PROGRESS := ^ECO\|^Report:\|^Saved
ECO_COMMON := flow/load_modes.tcl flow/settings.tcl $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl $(ECO_KIT)

.PHONY: eco-tree eco-synth eco-changed functional-eco eco-final

eco-tree: $(ECO_DESIGN)
eco-synth: $(ECO_SYNTH)/erinite.v
eco-changed: $(ECO_CHANGED)/cones.tcl
functional-eco: $(ECO_LAYOUT)/final/erinite.odb $(ECO_LAYOUT)/final/erinite.gds

# Copy the frozen sources and apply the patches
$(ECO_LAYOUT)/tree.sha256: FORCE
	@mkdir -p $(ECO_LAYOUT)
	+@$(ECO_STAMP) $@ design.json rtl tb model tests/cases scripts/eco_tree.py $(ECO_PATCHES)

$(ECO_DESIGN): $(ECO_LAYOUT)/tree.sha256
	@python3 scripts/eco_tree.py --tree $(ECO_TREE) --design $@ $(ECO_PATCHES)

# Synthesize the patched copy with the unchanged script
$(ECO_SYNTH)/inputs.sha256: $(ECO_DESIGN) FORCE
	@mkdir -p $(ECO_SYNTH)
	+@$(ECO_STAMP) $@ -s top=$(SYNTH_TOP) $(ECO_DESIGN) $(ECO_TREE)/rtl $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk

$(ECO_SYNTH)/run/erinite.v: $(ECO_SYNTH)/inputs.sha256
	@echo "Synthesis: release 1.1 copy"
	@mkdir -p $(ECO_SYNTH)/run
	@$(SYNTH) $(SYNTH_SCRIPT) $(ECO_SYNTH)/run $(SYNTH_TOP) flat \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))') 2>&1 \
	  | tee $(ECO_SYNTH)/run/synth.log | { grep --line-buffered -E '$(SYNTH_PROGRESS)' || true; }

$(ECO_SYNTH)/erinite.v: $(ECO_SYNTH)/run/erinite.v
	@if cmp -s $< $@; then touch $@; echo "Synthesis: release 1.1 netlist unchanged"; else cp $< $@; \
	  echo "Synthesis: wrote $@"; fi

# List the changed registers
$(ECO_CHANGED)/registers.sha256: $(ECO_SYNTH)/erinite.v $(BUILD)/synth/erinite.v FORCE
	@mkdir -p $(ECO_CHANGED)
	+@$(ECO_STAMP) $@ $(ECO_SYNTH)/run/erinite.v $(ECO_SYNTH)/run/reference.v $(BUILD)/synth/erinite.v \
	  tools/changed_registers.py tools/run_equivalence.py tools/tools.mk

$(ECO_CHANGED)/registers.txt: $(ECO_CHANGED)/registers.sha256
	@$(CHANGED_REGISTERS) --frozen $(BUILD)/synth/erinite.v --synthesis $(ECO_SYNTH)/run \
	  --out $(ECO_CHANGED)/equivalence --list $@ --threads 4 --budget 240

# Copy out their fan-in cones
$(ECO_CHANGED)/cones.sha256: $(ECO_CHANGED)/registers.txt FORCE
	+@$(ECO_STAMP) $@ $(ECO_CHANGED)/registers.txt $(ECO_SYNTH)/erinite.v scripts/eco_cones.py $(ECO_LEFS)

$(ECO_CHANGED)/cones.tcl: $(ECO_CHANGED)/cones.sha256
	@python3 scripts/eco_cones.py --netlist $(ECO_SYNTH)/erinite.v --registers $(ECO_CHANGED)/registers.txt \
	  --lef $(ECO_LEFS) --out $(ECO_CHANGED)/cones.json

# Apply the cones to the released routed database
$(ECO_LAYOUT)/eco/inputs.sha256: $(ECO_RELEASED)/final/erinite.odb $(ECO_CHANGED)/cones.tcl FORCE
	@mkdir -p $(ECO_LAYOUT)/eco
	+@$(ECO_STAMP) $@ -s threads=$(ECO_THREADS) -s "pnr=$(PNR)" $(ECO_RELEASED)/final/erinite.odb \
	  $(ECO_CHANGED)/cones.tcl flow/functional_eco.tcl $(ECO_COMMON)

$(ECO_LAYOUT)/eco/erinite.odb: $(ECO_LAYOUT)/eco/inputs.sha256
	@echo "Layout: functional ECO on $(ECO_RELEASED)/final"
	@LAYOUT_BUILD=$(ECO_LAYOUT) LAYOUT_THREADS=$(ECO_THREADS) ECO_START=$(ECO_RELEASED)/final/erinite.odb \
	  ECO_CONES=$(ECO_CHANGED)/cones.tcl $(PNR) flow/functional_eco.tcl > $(ECO_LAYOUT)/eco/eco.log 2>&1 || \
	  (grep -h "$(ECO_PROGRESS)" $(ECO_LAYOUT)/eco/eco.log; tail -20 $(ECO_LAYOUT)/eco/eco.log; \
	   echo "Layout: functional ECO failed, see $(ECO_LAYOUT)/eco/eco.log"; exit 1)
	@grep -h "$(ECO_PROGRESS)" $(ECO_LAYOUT)/eco/eco.log

# Publish the ECO layout in the released layout's form
# The clock tree and the scan chains are those of the released layout, so its chain list and tree
# database stand for the ECO layout too.
ECO_FINAL_FILES := erinite.odb erinite.def erinite.v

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

# Checks of the release 1.1 copy
.PHONY: eco-bench-frozen-rtl

# The patched bench on the frozen RTL, which must fail in the runs that test the change
eco-bench-frozen-rtl: $(ECO_DESIGN)
	@echo "Release 1.1 bench on the frozen RTL, whose runs of the change must fail"
	@$(CACHED_RUN) --inputs tests/cases/checks/eco_bench_frozen_rtl.py design.json rtl $(ECO_TREE) tools/tools.mk -- \
	  python3 tests/cases/checks/eco_bench_frozen_rtl.py --simulator "$(SIM)" --design design.json \
	  --eco-design $(ECO_DESIGN) --out build/checks/eco_bench_frozen_rtl

# Draw the ECO on the routed layout for the documentation
.PHONY: eco-picture

eco-picture: $(ECO_LAYOUT)/final/erinite.odb
	@python3 flow/eco_picture.py --def $(ECO_LAYOUT)/final/erinite.def --released $(ECO_RELEASED)/final/erinite.def \
	  --lef $(ECO_KIT)/lef/asap7_tech_1x_201209.lef $(ECO_LEFS) --out doc/eco_1_1.png
