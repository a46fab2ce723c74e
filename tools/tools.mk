# Tool commands of the flow, for the top Makefile and flow/*/flow.mk

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# The stock flow drives its stages through this variable, so every stage runs in the place-and-route tool.
export OPENROAD_EXE ?= $(PNR_EXE)

# Pictures only: the place-and-route tool draws none, and its databases are passed on as DEF.
VIEW_EXE ?= openroad

SYNTH_SCRIPT ?= tools/synth.tcl
SYNTH_CMD = $(SYNTH_EXE) $(SYNTH_SCRIPT)
PNR_CMD = $(PNR_EXE) -exit -no_init -no_splash -threads $(NUM_CORES)
VIEW_CMD = $(VIEW_EXE) -exit -no_init -no_splash -threads $(NUM_CORES)
SIM_CMD = $(SIM_EXE) sim
EQUIV_CMD = $(EQUIV_EXE) --config

# Clock tree builder of the top
# The builder and the repair after it spend clock skew on timing unless a bound is given. Bounded
# at 30 ps, the spine's tree and the slices' taps came out about 5 ps apart once routed,
# where the unbounded tree left the spine 21 ps late (runs/top-htree.rst).
export TOP_CTS_SKEW_ARGS = -max_skew 30

# Repair settings of the top from global route on
export TOP_ROUTE_REPAIR_TCL = tools/route_repairs.tcl
