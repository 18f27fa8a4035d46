# Tools of the flow

# Synthesis: output folder, lane count and threads
SYNTH_TOOL := gatesyn
SYNTH_THREADS := 4
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null)
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1) 16 $(SYNTH_THREADS)

# Place and route: threads, script and log
PNR_TOOL := laypnr
PNR_THREADS := 4
PNR_PLACE_THREADS := 8
PNR_VERSION := $(shell $(PNR_TOOL) -version 2>/dev/null)
place_and_route = $(PNR_TOOL) -exit -no_splash -threads $(1) -log $(3) $(2)

# Options that only this router takes, handed to the flow's scripts
# The tree builder spends skew on timing unless it is bounded, and sign-off
# holds port registers within 300 ps of the mean clock arrival. It aims at
# 120 ps of slew on the clock network, below the constraints' 150 ps, so that
# a clock gate, which cannot be sized, gets a buffer under it.
export TREE_TOOL_OPTIONS := -max_skew 0.25 -max_sink_slew 0.25 -max_slew 0.12
# Nets under case analysis, such as scan_en, get buffers only when asked.
export REPAIR_TOOL_OPTIONS := -case_ports

TOOL_VERSIONS := $(SYNTH_VERSION) $(PNR_VERSION)

# Pictures and GDS merge
LAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)
draw = $(LAYOUT_PYTHON) flow/picture.py $(1) $(2)
merge_gds = $(LAYOUT_PYTHON) flow/gds.py $(1) $(2)

# Equivalence: netlist, synthesis stages, work folder
prove_equal = tclsh tools/eqcheck.tcl $(1) $(2) $(3) 16
