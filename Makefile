# Erinite-MRC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
ifeq ($(strip $(HOME)),)
export HOME := $(CURDIR)/build/home
endif

BUILD := build/erinite
STAMP := scripts/content_stamp.sh
SIGNOFF_CONFIG := signoff/erinite.toml

include tools/tools.mk
LAYOUT_DIR ?= $(BUILD)

# Project check records
# Each check runs through the cached runner, which runs it again only when the content of its inputs,
# its command line or its settings changed since its last pass.
CHECK_RECORD ?= $(LAYOUT_DIR)/checks/cached
CACHED_RUN = python3 scripts/cached_run.py --name $@ --record $(CHECK_RECORD)
CHECK_SHELL := bash -o pipefail -c
CHECK_KIT := $(FLOW_HOME)/platforms/asap7
CHECK_SDC := constraints /opt/signoff/sdc.tcl
CHECK_SIM_SOURCES := design.json rtl tb tests/cases tools/tools.mk
# Layout stages
-include flow/layout.mk
-include flow/route.mk
-include flow/timing_summary.mk
-include flow/handoff.mk

# Sources that the checks read
CHECK_DESIGN := design.json
CHECK_MODEL := model
EQUIV_SYNTH := $(BUILD)/synth/run
EQUIV_SOURCE := --layout $(LAYOUT_DIR)

# Design sources
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
RTL_FILES := $(if $(DESIGN_FILES),$(DESIGN_FILES),$(wildcard rtl/*.v))
SDC_FILES := $(wildcard constraints/*.sdc)

.PHONY: synth bench controller-sim model-check early check ci FORCE

# Synthesis
# The published netlist is replaced only when its content changes, so an
# identical netlist leaves the layout stages behind it as they are. An identical
# netlist takes the date of the run, so that make does not compare them again.
SYNTH_TOP ?= erinite

synth: $(BUILD)/synth/erinite.v

$(BUILD)/synth/inputs.sha256: FORCE
	+@$(STAMP) $@ -s top=$(SYNTH_TOP) $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk

$(BUILD)/synth/run/erinite.v: $(BUILD)/synth/inputs.sha256
	@echo "Synthesis: $(SYNTH_TOP) from $(words $(RTL_FILES)) RTL files"
	@mkdir -p $(BUILD)/synth/run $(BUILD)/synth/units
	@$(SYNTH) $(SYNTH_SCRIPT) $(BUILD)/synth/run $(SYNTH_TOP) flat $(RTL_FILES) 2>&1 \
	  | tee $(BUILD)/synth/run/synth.log | { grep --line-buffered -E '$(SYNTH_PROGRESS)' || true; }
	@echo "Synthesis: cells per unit"
	@$(SYNTH) $(SYNTH_SCRIPT) $(BUILD)/synth/units $(SYNTH_TOP) units $(RTL_FILES) 2>&1 \
	  | tee $(BUILD)/synth/units/synth.log | { grep --line-buffered -E '$(SYNTH_PROGRESS)' || true; }
	@cat $(BUILD)/synth/units/cells_by_unit.txt $(BUILD)/synth/run/thresholds.txt > $(BUILD)/synth/cells_by_unit.txt
	@cp $(BUILD)/synth/run/worst_paths.txt $(BUILD)/synth/run/estimate.txt $(BUILD)/synth/

$(BUILD)/synth/erinite.v: $(BUILD)/synth/run/erinite.v
	@if cmp -s $< $@; then touch $@; echo "Synthesis: netlist unchanged"; else cp $< $@; echo "Synthesis: wrote $@"; fi

# Bench runs of design.json
bench:
	@echo "Bench: every run of design.json"
	$(BENCH_RUN) design.json "$(SIM)" $(BUILD)/bench

# Clock controller simulation
CONTROLLER_SIM_FILES := tb/controller_tb.sv rtl/clock_controller.v rtl/clock_gate.v rtl/synchronizer.v \
  rtl/reset_synchronizer.v tb/models/ICGx1_ASAP7_75t_R.v tb/models/OR2x2_ASAP7_75t_R.v

controller-sim:
	@echo "Controller simulation"
	@mkdir -p $(BUILD)/controller_sim
	@$(CACHED_RUN) --inputs $(CONTROLLER_SIM_FILES) tools/tools.mk -- $(CHECK_SHELL) ' \
	  $(SIM) $(CONTROLLER_SIM_FILES) --top controller_tb 2>&1 | tee $(BUILD)/controller_sim/controller_sim.log \
	    | tail -8 && \
	  tail -1 $(BUILD)/controller_sim/controller_sim.log | grep -q "controller_tb: PASS"'

# The controller bench on a controller whose scan gate ignores scan_en, which must fail
.PHONY: controller-sim-test
controller-sim-test:
	@echo "Controller simulation on a controller whose scan gate ignores scan_en, which must fail"
	@$(CACHED_RUN) --inputs tests/cases/checks $(CONTROLLER_SIM_FILES) tools/tools.mk -- \
	  python3 tests/cases/checks/controller_scan_en_ignored.py --simulator "$(SIM)" --files "$(CONTROLLER_SIM_FILES)" \
	  --out build/checks/controller_scan_en_ignored

# Lane unit bench
LANE_BENCH_FILES := tb/unit/lane_tb.sv rtl/lane_fetch.v rtl/lane_pixel.v rtl/lane_context.v rtl/lane_statistics.v \
  rtl/lane_error.v rtl/lane_update.v rtl/lane_halving.v rtl/lane_coder.v rtl/lane_packer.v rtl/lane.v \
  rtl/ram_1r1w_128x64.v

.PHONY: lane-bench lane-mutant-test

lane-bench:
	@echo "Lane unit bench"
	@mkdir -p build/unit_lane
	@$(CACHED_RUN) --inputs $(LANE_BENCH_FILES) tb/models/fakeregfile_128x64.v tb/unit/lane_model_check.py model \
	  tools/tools.mk -- $(CHECK_SHELL) ' \
	  $(SIM) $(LANE_BENCH_FILES) -v tb/models/fakeregfile_128x64.v --top lane_tb +dump=build/unit_lane/tiles.txt 2>&1 \
	    | tee build/unit_lane/lane_tb.log | grep -E "^(phase|ERROR|PASS|FAIL)" && \
	  tail -1 build/unit_lane/lane_tb.log | grep -q "^PASS:" && \
	  python3 tb/unit/lane_model_check.py build/unit_lane/tiles.txt'

# The lane bench on a chunk queue whose header hold is inverted, which must fail
lane-mutant-test:
	@echo "Lane bench on a chunk queue that offers chunks before their header, which must fail"
	@$(CACHED_RUN) --inputs rtl tb model tests/cases/checks tools/tools.mk -- \
	  python3 tests/cases/checks/lane_mutant_held.py --simulator "$(SIM)" --out build/checks/mutant12

# Ingress FIFO unit bench
INGRESS_FIFO_FILES := tb/unit/ingress_fifo_tb.sv rtl/ingress_write.v rtl/ingress_read.v rtl/synchronizer.v \
  rtl/reset_synchronizer.v
INGRESS_FIFO_LATE := tests/cases/checks/ingress_fifo/ingress_read_late_stop.v

.PHONY: ingress-fifo-bench ingress-fifo-bench-test

ingress-fifo-bench:
	@echo "Ingress FIFO unit bench"
	@mkdir -p build/unit_fifo
	@$(CACHED_RUN) --inputs $(INGRESS_FIFO_FILES) tools/tools.mk -- $(CHECK_SHELL) ' \
	  $(SIM) $(INGRESS_FIFO_FILES) --top ingress_fifo_tb 2>&1 | tee build/unit_fifo/ingress_fifo_tb.log \
	    | grep -E "^(ingress FIFO|worst|ERROR|PASS|FAIL)"; \
	  tail -1 build/unit_fifo/ingress_fifo_tb.log | grep -qx "PASS ingress_fifo_tb" || \
	    { echo "Ingress FIFO unit bench: FAIL"; exit 1; }; echo "Ingress FIFO unit bench: PASS"'

# The FIFO bench on a read side whose beat flag takes the resets one edge late, which must fail
ingress-fifo-bench-test:
	@echo "Ingress FIFO unit bench on a read side that stops one edge late, which must fail"
	@mkdir -p build/unit_fifo
	@$(CACHED_RUN) --inputs $(INGRESS_FIFO_FILES) $(INGRESS_FIFO_LATE) tools/tools.mk -- $(CHECK_SHELL) ' \
	  $(SIM) $(subst rtl/ingress_read.v,$(INGRESS_FIFO_LATE),$(INGRESS_FIFO_FILES)) --top ingress_fifo_tb \
	    > build/unit_fifo/late_stop.log 2>&1; \
	  if tail -1 build/unit_fifo/late_stop.log | grep -qx "PASS ingress_fifo_tb"; then \
	    echo "Ingress FIFO unit bench passed the late copy"; exit 1; fi; \
	  grep -q "^ERROR beat popped during a reset" build/unit_fifo/late_stop.log || \
	    { tail -5 build/unit_fifo/late_stop.log; echo "Ingress FIFO unit bench: the late copy failed for another reason"; exit 1; }; \
	  echo "Ingress FIFO unit bench failed the late copy on $$(grep -c ^ERROR build/unit_fifo/late_stop.log) errors, as it must"'

# Ingress unit bench
INGRESS_BENCH_FILES := tb/unit/ingress_tiles_tb.sv rtl/synchronizer.v rtl/reset_synchronizer.v rtl/clock_gate.v \
  rtl/ingress_write.v rtl/ingress_read.v rtl/config_registers.v rtl/address_generator.v rtl/scatter.v \
  rtl/tile_tracker.v rtl/dispatcher.v rtl/ram_1r1w_128x64.v
INGRESS_BENCH_MODELS := tb/models/fakeregfile_128x64.v tb/models/ICGx1_ASAP7_75t_R.v
INGRESS_BENCH_LOG := build/unit_ingress/ingress_tiles_tb.log

.PHONY: ingress-bench ingress-bench-test

ingress-bench:
	@echo "Ingress unit bench"
	@mkdir -p build/unit_ingress
	@$(CACHED_RUN) --inputs $(INGRESS_BENCH_FILES) $(INGRESS_BENCH_MODELS) tools/tools.mk -- $(CHECK_SHELL) ' \
	  $(SIM) $(INGRESS_BENCH_FILES) $(addprefix -v ,$(INGRESS_BENCH_MODELS)) --top ingress_tiles_tb 2>&1 \
	    | tee $(INGRESS_BENCH_LOG) | grep -E "^(tiles:|ERROR|PASS|FAIL)"; \
	  status=$${PIPESTATUS[0]}; \
	  if [ "$$status" -ne 0 ]; then \
	    tail -20 $(INGRESS_BENCH_LOG); echo "Ingress unit bench: FAIL, the simulator exited with $$status"; exit 1; fi; \
	  if grep -q "^ERROR" $(INGRESS_BENCH_LOG); then \
	    echo "Ingress unit bench: FAIL, error lines in $(INGRESS_BENCH_LOG)"; exit 1; fi; \
	  if ! tail -1 $(INGRESS_BENCH_LOG) | grep -qx "PASS ingress_tiles_tb"; then \
	    tail -5 $(INGRESS_BENCH_LOG); echo "Ingress unit bench: FAIL, no pass line at the end of $(INGRESS_BENCH_LOG)"; exit 1; fi; \
	  echo "Ingress unit bench: PASS"'

# The ingress bench on a copy whose limit clamp stores a low value as 32, which must fail
ingress-bench-test:
	@echo "Ingress unit bench on a copy that stores a coder limit below range as 32, which must fail"
	@$(CACHED_RUN) --inputs tests/cases/checks $(INGRESS_BENCH_FILES) $(INGRESS_BENCH_MODELS) tools/tools.mk -- \
	  python3 tests/cases/checks/ingress_bench_broken.py --simulator "$(SIM)" --files "$(INGRESS_BENCH_FILES)" \
	  --models "$(INGRESS_BENCH_MODELS)" --out build/checks/ingress_bench_broken

# The latency run on a copy of the RTL whose dispatcher waits 8 more core cycles per tile, which must fail
.PHONY: latency-test
latency-test:
	@echo "Bench latency run on a dispatcher that waits before each dispatch, which must fail"
	@$(CACHED_RUN) --inputs $(CHECK_SIM_SOURCES) -- \
	  python3 tests/cases/checks/latency_slow.py --simulator "$(SIM)" --out build/checks/latency_slow

# Header latency from the ingress FIFO pop to the header beat, with a monitor bound into the RTL
.PHONY: latency-fifo latency-fifo-test
latency-fifo:
	@echo "Header latency from the FIFO pop"
	@$(CACHED_RUN) --inputs scripts/run_latency_fifo.py $(CHECK_SIM_SOURCES) -- \
	  python3 scripts/run_latency_fifo.py --simulator "$(SIM)" --out build/latency_fifo

# The same run on the dispatcher that waits 8 more core cycles, which must fail on the bound
latency-fifo-test:
	@echo "Header latency from the FIFO pop on a dispatcher that waits before each dispatch, which must fail"
	@$(CACHED_RUN) --inputs scripts/run_latency_fifo.py $(CHECK_SIM_SOURCES) -- \
	  python3 tests/cases/checks/latency_fifo_slow.py --simulator "$(SIM)" --out build/latency_fifo/slow

# The surviving lane_error mutant, which must differ alone and be proved equal in the lane
.PHONY: lane-error-proof lane-error-proof-test
LANE_ERROR_PROOF_INPUTS := scripts/prove_lane_error_mutant.py tests/cases/lane_error rtl tools/prove_module_equal.py \
  $(CHECK_KIT) tools/tools.mk
lane-error-proof:
	@echo "Proof of the lane_error mutant alone and in the lane"
	@$(CACHED_RUN) --inputs $(LANE_ERROR_PROOF_INPUTS) -- \
	  python3 scripts/prove_lane_error_mutant.py --prover "$(EQUIV_MODULES)" --threads 2 --out build/lane_error_proof

# The same proof on a neighbouring change that the lane does see, which must be found not equivalent
lane-error-proof-test:
	@echo "Proof of a lane_error change that is not equivalent in the lane, which must fail"
	@mkdir -p build/lane_error_proof
	@$(CACHED_RUN) --inputs $(LANE_ERROR_PROOF_INPUTS) -- $(CHECK_SHELL) ' \
	  { python3 scripts/prove_lane_error_mutant.py --prover "$(EQUIV_MODULES)" --threads 2 --mutant neighbour \
	    --out build/lane_error_proof/neighbour | tee build/lane_error_proof/neighbour.log || true; } && \
	  grep -q "^lane_error_proof: in context: exit 1 (not equivalent)" build/lane_error_proof/neighbour.log && \
	  echo "lane_error proof found the neighbouring change not equivalent, as it must"'

# Reference model self-test
model-check:
	@echo "Model self-test"
	@$(CACHED_RUN) --inputs $(CHECK_MODEL) tools/tools.mk -- python3 $(CHECK_MODEL)/erinite_model.py selftest

# Asynchronously asserted resets reach only flops that they clear
.PHONY: check-reset-reach check-reset-reach-test
RESET_REACH_INPUTS := scripts/check_reset_reach.py design.json rtl tb/models
RESET_REACH_RELEASE_13 := $(foreach file,ingress_write ingress_read address_generator,\
  --replace rtl/$(file).v=tests/cases/checks/reset_reach/$(file)_release_13.v)

check-reset-reach:
	@echo "Reset reach"
	@$(CACHED_RUN) --inputs $(RESET_REACH_INPUTS) -- python3 scripts/check_reset_reach.py

# The same check on the ingress FIFO and address generator of release 1.3, which must fail on the
# pointers, the FIFO words and the tile coordinates
check-reset-reach-test:
	@echo "Reset reach on the ingress FIFO and address generator of release 1.3, which must fail"
	@mkdir -p build/checks/reset_reach
	@$(CACHED_RUN) --inputs $(RESET_REACH_INPUTS) tests/cases/checks/reset_reach -- $(CHECK_SHELL) ' \
	  { python3 scripts/check_reset_reach.py $(RESET_REACH_RELEASE_13) | tee build/checks/reset_reach/release_13.log; \
	    status=$${PIPESTATUS[0]}; }; \
	  [ "$$status" = 1 ] || { echo "Reset reach: the release 1.3 copy gave exit $$status, not a failure"; exit 1; }; \
	  for name in u_ingress_write.write_pointer u_ingress_read.read_pointer fifo_words u_address_generator.tile_index; do \
	    grep -q "not held: flop $$name" build/checks/reset_reach/release_13.log || \
	      { echo "Reset reach: $$name was not named on the release 1.3 copy"; exit 1; }; done; \
	  echo "Reset reach failed the release 1.3 copy on the FIFO pointers, words and tile coordinates, as it must"'

# Early sign-off on the placed layout
# Sign-off takes every core unless EARLY_CORES sets a count.
EARLY_CORES ?=
early: $(LAYOUT_DIR)/place/erinite.odb
	@echo "Early sign-off: $(LAYOUT_DIR)/place/erinite.def"
	signoff run $(SIGNOFF_CONFIG) $(if $(EARLY_CORES),-j $(EARLY_CORES)) --early $(LAYOUT_DIR)/place/erinite.def

# Floorplan targets
check: check-floorplan

# Project checks on the layout and the RTL
.PHONY: four-state scan-shift check-clock-tree check-vt check-slack check-slack-test equivalence equivalence-test \
  checks-bad-cases

four-state:
	@echo "Four-state simulation"
	@$(CACHED_RUN) --inputs scripts/run_four_state.py $(CHECK_SIM_SOURCES) -- \
	  python3 scripts/run_four_state.py --simulator "$(SIM)" --design $(CHECK_DESIGN)

SCAN_SHIFT_INPUTS := scripts/run_scan_shift.py tb $(LAYOUT_DIR)/final/erinite.v $(LAYOUT_DIR)/cts/scan_chains.txt \
  $(CHECK_KIT) tools/tools.mk

scan-shift: $(LAYOUT_DIR)/final/erinite.odb
	@echo "Scan shift simulation"
	@$(CACHED_RUN) --inputs $(SCAN_SHIFT_INPUTS) -- \
	  python3 scripts/run_scan_shift.py --simulator "$(SIM) -nospecify" --netlist $(LAYOUT_DIR)/final/erinite.v \
	  --chains $(LAYOUT_DIR)/cts/scan_chains.txt

# The scan shift simulation with a strobe in the period of the scan_en rise, which must fail
.PHONY: scan-shift-test
scan-shift-test: $(LAYOUT_DIR)/final/erinite.odb
	@echo "Scan shift simulation with a strobe in the period of the scan_en rise, which must fail"
	@$(CACHED_RUN) --inputs tests/cases/checks $(SCAN_SHIFT_INPUTS) -- \
	  python3 tests/cases/checks/scan_strobe_early.py --simulator "$(SIM) -nospecify" --netlist $(LAYOUT_DIR)/final/erinite.v \
	  --chains $(LAYOUT_DIR)/cts/scan_chains.txt --out build/checks/scan_strobe_early

# scan_en timing in shift
SCAN_EN_CHECK_DIR ?= $(LAYOUT_DIR)/checks/scan_en
SCAN_EN_THREADS ?= 4
SCAN_EN_JOBS ?= 2
SCAN_EN_INPUTS := scripts/check_scan_en.py flow/scan_en_timing.tcl flow/load_corner.tcl flow/settings.tcl $(CHECK_SDC) \
  $(LAYOUT_DIR)/final/erinite.odb $(CHECK_KIT) tools/tools.mk

.PHONY: scan-en-timing scan-en-timing-test

# Time scan_en at both corners on the final layout
scan-en-timing: $(LAYOUT_DIR)/final/erinite.odb
	@echo "scan_en timing in shift at the slow and the fast corner"
	@$(CACHED_RUN) --inputs $(SCAN_EN_INPUTS) -- \
	  python3 scripts/check_scan_en.py --pnr "$(PNR)" --layout $(LAYOUT_DIR) --threads $(SCAN_EN_THREADS) \
	  --jobs $(SCAN_EN_JOBS) --out $(SCAN_EN_CHECK_DIR) --rst $(SCAN_EN_CHECK_DIR)/scan_en.rst

# The same check on a late input delay, on scan_en held by case analysis and on a weak first driver, which must fail
scan-en-timing-test: $(LAYOUT_DIR)/final/erinite.odb
	@echo "scan_en timing check on damaged constraints and a weakened first driver, each of which must fail"
	@$(CACHED_RUN) --inputs tests/cases/checks $(SCAN_EN_INPUTS) -- \
	  python3 tests/cases/checks/scan_en_damaged.py --pnr "$(PNR)" --layout $(LAYOUT_DIR) --threads $(SCAN_EN_THREADS) \
	  --jobs $(SCAN_EN_JOBS) --out $(SCAN_EN_CHECK_DIR)/bad

check-clock-tree: $(LAYOUT_DIR)/final/erinite.odb
	@echo "Clock skew and insertion"
	@$(CACHED_RUN) --inputs scripts/check_clock_tree.py scripts/check_clock_tree.tcl flow/load.tcl flow/settings.tcl \
	  $(CHECK_SDC) $(LAYOUT_DIR)/final/erinite.odb $(CHECK_KIT) tools/tools.mk -- \
	  python3 scripts/check_clock_tree.py --pnr "$(PNR)" --build $(LAYOUT_DIR) --stage final

check-vt: $(LAYOUT_DIR)/final/erinite.odb
	@echo "Threshold flavour shares"
	@$(CACHED_RUN) --inputs scripts/check_vt_share.py $(LAYOUT_DIR)/final/erinite.v tools/tools.mk -- \
	  python3 scripts/check_vt_share.py $(LAYOUT_DIR)/final/erinite.v

check-slack: $(LAYOUT_DIR)/eco/erinite.odb
	@echo "Slack after the ECO"
	@$(CACHED_RUN) --inputs scripts/check_stage_slack.py $(LAYOUT_DIR)/eco/eco.log signoff/pending tools/tools.mk -- \
	  python3 scripts/check_stage_slack.py $(LAYOUT_DIR)/eco/eco.log --stage eco

check-slack-test:
	@echo "Slack check on a routed stage with hold misses, which must fail"
	@$(CACHED_RUN) --inputs scripts/check_stage_slack.py tests/cases/checks/stage_slack_negative.log tools/tools.mk -- \
	  $(CHECK_SHELL) ' \
	  if python3 scripts/check_stage_slack.py tests/cases/checks/stage_slack_negative.log --stage eco --pending /dev/null; \
	  then echo "slack check passed a bad input"; exit 1; else echo "slack check failed the bad input, as it must"; fi'

EQUIVALENCE_INPUTS := tools/run_equivalence.py $(CHECK_DESIGN) rtl $(EQUIV_SYNTH) $(CHECK_KIT) tools/tools.mk

equivalence: $(LAYOUT_DIR)/final/erinite.odb
	@echo "Equivalence of the last layout netlist with the RTL"
	@$(CACHED_RUN) --inputs $(EQUIVALENCE_INPUTS) scripts/write_scan_netlist.tcl flow/load.tcl flow/settings.tcl \
	  $(LAYOUT_DIR)/final/erinite.odb -- \
	  $(EQUIV_RUN) $(EQUIV_SOURCE) --synthesis $(EQUIV_SYNTH) --threads 4 --budget 600

# The same proof on two copies of the netlist, each with one AND2 changed to an OR2, which must fail
# The first AND2 of the release 1.2 netlist, changed, ended undecided after the whole budget, which the
# check counts as a failure, so a second copy changes the first AND2 before a flop's D input, which
# must be found not equivalent.
equivalence-test: $(LAYOUT_DIR)/final/erinite.odb
	@echo "Equivalence on netlists with one gate changed, which must fail"
	@$(CACHED_RUN) --inputs $(EQUIVALENCE_INPUTS) tests/cases/checks/equivalence_bad.py $(LAYOUT_DIR)/final/erinite.v \
	  signoff/pending -- \
	  python3 tests/cases/checks/equivalence_bad.py --netlist $(LAYOUT_DIR)/final/erinite.v --synthesis $(EQUIV_SYNTH) \
	  --prover "$(EQUIV_RUN)" --out build/checks/equivalence_bad --budget 600 --pending signoff/pending

checks-bad-cases: $(LAYOUT_DIR)/final/erinite.odb
	@echo "Project checks on bad inputs"
	@$(CACHED_RUN) --inputs tests/cases scripts design.json rtl tb flow/load.tcl flow/settings.tcl $(CHECK_SDC) \
	  $(LAYOUT_DIR)/final/erinite.v $(LAYOUT_DIR)/cts/scan_chains.txt $(LAYOUT_DIR)/cts/erinite.odb $(CHECK_KIT) \
	  tools/tools.mk -- \
	  python3 tests/cases/checks/run_bad_cases.py --simulator "$(SIM)" --pnr "$(PNR)" \
	  --scan-netlist $(LAYOUT_DIR)/final/erinite.v --scan-chains $(LAYOUT_DIR)/cts/scan_chains.txt \
	  --clock-tree-build $(LAYOUT_DIR)

# Full sign-off from a clean checkout, outside CI
# The sign-off runs in the background while every project check runs on the final layout, each
# into a log of its own, and the run ends with one line per check and the verdict.
SIGNOFF_CHECKS := model-check check-reset-reach check-reset-reach-test ingress-fifo-bench ingress-fifo-bench-test controller-sim controller-sim-test four-state lane-bench lane-mutant-test ingress-bench \
  ingress-bench-test latency-test latency-fifo latency-fifo-test lane-error-proof lane-error-proof-test \
  check-floorplan check-floorplan-test check-spares-test check-pin-order-test check-slack check-slack-test scan-shift scan-shift-test \
  scan-en-timing scan-en-timing-test check-clock-tree check-vt checks-bad-cases equivalence equivalence-test views handoff-sdc-check handoff-sdc-test \
  handoff-sdc-reference-test handoff-sdc-per-corner-check handoff-sdc-per-corner-test \
  spare-list-test timing-summary timing-summary-test

# Sign off the layout
.PHONY: signoff
signoff: eco
	@echo "Sign-off: every project check and the full sign-off on $(LAYOUT_DIR)"
	@python3 scripts/run_signoff.py --layout $(LAYOUT_DIR) --logs $(LAYOUT_DIR)/signoff_checks \
	  --signoff "signoff run $(SIGNOFF_CONFIG) -D layout=$(LAYOUT_DIR) -j 4 $(SIGNOFF_ARGS)" $(SIGNOFF_CHECKS)

# Continuous integration
# Three groups run side by side, each into its own log in build/ci, and the run ends with each
# group's last lines, its time and the verdict. Sign-off's function checks take 4 threads and the
# layout 8, or 4 while it places. The RTL checks run one at a time in under a minute, with proofs
# at 2 threads and simulations at the simulator's own count.
CI_LOGS := build/ci
CI_GROUPS := ci-signoff ci-layout ci-rtl
CI_MAKE = $(MAKE) --no-print-directory

# Layout thread counts
# The routing stages keep their default of 8, which their stamps hold, so that CI builds the same
# layout as make eco. The checks on the layout run after the ECO in two lanes of 4 threads, the
# placed ones too, so that they add nothing to the time of the flow.
CI_LAYOUT_SETTINGS := LAYOUT_THREADS=4 ROUTE_THREADS=8 EARLY_CORES=4 SCAN_EN_THREADS=2 SCAN_EN_JOBS=2

# Checks of each group
CI_LAYOUT_FLOW := synth floorplan pdn scan place eco
CI_LAYOUT_PROOFS := equivalence equivalence-test
CI_LAYOUT_CHECKS := early check-pin-order-test check-floorplan check-spares-test check-slack check-slack-test \
  scan-shift scan-shift-test scan-en-timing scan-en-timing-test check-clock-tree check-vt
CI_RTL_CHECKS := check-floorplan-test model-check check-reset-reach check-reset-reach-test ingress-fifo-bench \
  ingress-fifo-bench-test controller-sim controller-sim-test four-state lane-bench \
  lane-mutant-test latency-test latency-fifo latency-fifo-test lane-error-proof lane-error-proof-test \
  ingress-bench ingress-bench-test

ci-signoff: CI_STEPS = $(CI_MAKE) ci-signoff-checks
ci-layout: CI_STEPS = $(CI_MAKE) $(CI_LAYOUT_SETTINGS) ci-layout-flow && \
  $(CI_MAKE) $(CI_LAYOUT_SETTINGS) -k -j 2 --output-sync=target ci-layout-proofs ci-layout-checks
ci-rtl: CI_STEPS = $(CI_MAKE) -k ci-rtl-checks

.PHONY: ci $(CI_GROUPS) ci-signoff-checks ci-layout-flow ci-layout-proofs ci-layout-checks ci-rtl-checks

# Run each list in its order, one target at a time
# The groups share one job server, so a list would otherwise take the slot of a group that has ended.
.NOTPARALLEL: ci-layout-flow ci-layout-proofs ci-layout-checks ci-rtl-checks
ci-layout-flow: $(CI_LAYOUT_FLOW)
ci-layout-proofs: $(CI_LAYOUT_PROOFS)
ci-layout-checks: $(CI_LAYOUT_CHECKS)
ci-rtl-checks: $(CI_RTL_CHECKS)

# Sign-off's function checks
ci-signoff-checks:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci

# Run one group into its log and keep its exit status and time
$(CI_GROUPS):
	+@mkdir -p $(CI_LOGS); echo "CI: $@ started, log $(CI_LOGS)/$@.log"; started=$$(date +%s); \
	  { $(CI_STEPS); } > $(CI_LOGS)/$@.log 2>&1; status=$$?; seconds=$$(( $$(date +%s) - started )); \
	  echo "$$status $$seconds" > $(CI_LOGS)/$@.status; \
	  echo "CI: $@ ended with exit $$status after $$((seconds / 60)) min $$((seconds % 60)) s"; \
	  exit $$status

# The verdict is read from the groups' status files, so a group without one has failed.
ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS) && date +%s > $(CI_LOGS)/started
	@echo "CI: $(CI_GROUPS) side by side"
	+@$(CI_MAKE) -k -j 3 $(CI_GROUPS) || echo "CI: a group failed"
	@failed=""; \
	for group in $(CI_GROUPS); do \
	  echo "CI: last lines of $$group"; \
	  tail -n 15 $(CI_LOGS)/$$group.log | sed "s/^/  /"; \
	  read status seconds < $(CI_LOGS)/$$group.status || status="no status"; \
	  [ "$$status" = 0 ] && continue; \
	  failed="$$failed $$group"; \
	  echo "CI: failed in $$group:" $$(sed -n "s/.*\*\*\* \[[^]]*: \([^]]*\)\] Error.*/\1/p" $(CI_LOGS)/$$group.log); \
	done; \
	for group in $(CI_GROUPS); do \
	  read status seconds < $(CI_LOGS)/$$group.status || { status="no status"; seconds=0; }; \
	  echo "CI: $$group exit $$status, $$((seconds / 60)) min $$((seconds % 60)) s"; \
	done; \
	seconds=$$(( $$(date +%s) - $$(cat $(CI_LOGS)/started) )); \
	echo "CI: $$((seconds / 60)) min $$((seconds % 60)) s in all"; \
	if [ -n "$$failed" ]; then echo "CI: FAIL in$$failed"; exit 1; fi; \
	echo "CI: passed"

FORCE:
