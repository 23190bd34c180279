# Tool commands of the flow. Every other file calls these by role.

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
PICTURE_TOOL ?= openroad
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# synthesis: tools/synth.tcl reads its settings from the environment
SYNTHESIZE = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_EFFORT ?= medium
SIGNOFF_SDC_DIR ?= /opt/signoff

# place and route: one session a stage, with a pinned thread count
PNR = $(PNR_TOOL) -no_init -no_splash -exit -threads $(THREADS)

# pictures and other reads of a DEF
PICTURE = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -no_splash -exit -threads $(THREADS)

# versions, for the stage hashes
TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(PNR_TOOL) -version 2>&1 | head -1; $(PICTURE_TOOL) -version 2>&1 | head -1)

# A constraint line that synthesis could not run is a failure.
CHECK_SYNTH_LOG = ! grep -E '(Warning|ERROR): \[SDC-' 

# options of the tree builder
export CTS_HOOK = tools/cts.tcl
