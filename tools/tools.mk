# Tool command lines

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_PROGRESS := ^(synth:|Note: \[FLOW-04[024]\]|Error)

# Place-and-route shell, which takes OpenROAD's command line and Tcl
PNR := laypnr -exit -no_init -no_splash

# Simulator
SIM := poppy sim --threads 8
BENCH_RUN := python3 tools/run_bench.py

# Equivalence
EQUIV := eqcheck
EQUIV_RUN := python3 tools/run_equivalence.py
EQUIV_MODULES := python3 tools/prove_module_equal.py
CHANGED_REGISTERS := python3 tools/changed_registers.py
