# Tool names and options

THREADS := 8

# Synthesis
SYNTH := gatesyn
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
SYNTH_RUN = $(SYNTH) --run-record $(1).run.json tools/synth.tcl
REFERENCE_RUN = $(SYNTH) tools/reference.tcl
SYNTH_SUMMARY = grep -h "^cells \|^registers \|^area \|^threshold mix"

# Place and route
PNR := laypnr
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null)
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit -log $(1).log
PNR_LOG_FILTER = grep -v "ORD-2011"

# Pictures, from the open tools
OPENROAD := openroad

# Equivalence
EQUIV := eqcheck
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)
EQUIV_RUN = $(EQUIV) --config job.yaml
EQUIV_SUMMARY = grep -h "Verdict"

# Simulation
SIMULATOR := poppy
SIM_THREADS := 1

# The calling script puts its file list and top module in place of {files} and {top}
SIM_RUN = $(SIMULATOR) sim --threads $(SIM_THREADS) -f {files} --top {top}
SIM_NETLIST_RUN = $(SIMULATOR) sim -nospecify --threads $(SIM_THREADS) -f {files} --top {top}

# Equivalence of a stepping ECO round: the job's thread count, and the verdict that passes
EQUIV_JOB_THREADS = sed -i 's/^threads: .*/threads: $(2)/' $(1)
EQUIV_PROVED = grep -q "Verdict: EQUIVALENT"
