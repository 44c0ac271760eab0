# Tool commands and common options

# thread count for synthesis and layout
THREADS ?= 8

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# synthesis
SYNTH ?= gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# print the cell count and slack that synthesis ends with
SYNTH_SUMMARY = grep -E 'FLOW-04[012]'

# layout: OpenROAD command line and Tcl
PNR ?= laypnr
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null)

# Hold repair pads no end that already meets its margin. Without it the
# top's repair at global route kept slack in hand at every end and added
# 3,674 buffers where 41 ends missed, some of them on setup paths.
HOLD_REPAIR_OPTIONS := -hold_missed_only
export HOLD_REPAIR_OPTIONS

# pictures of a DEF come from stock OpenROAD
PICTURE ?= openroad
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(PICTURE) -no_init -no_splash -threads 2 -exit

# the GDS merge runs in KLayout
STREAM ?= klayout
STREAM_RUN = $(STREAM) -zz -r
