# Tool commands

# Thread counts
SYNTH_THREADS ?= 4
PNR_THREADS ?= 4
PNR_ROUTE_THREADS ?= 8

# Synthesis: gatesyn with the team's script
# $(SYNTH) TOP NETLIST SDC FILE..; SYNTH_PARAMS, SYNTH_BLACKBOX and
# SYNTH_MACRO_LIBS in the environment add parameters, black boxes and Liberty
SYNTH = SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl

# Place and route: laypnr runs the flow's Tcl stages, called as $(PNR) -exit SCRIPT
PNR = FLOW_HOOKS=tools/hooks laypnr -no_splash -threads $(PNR_THREADS)
PNR_ROUTE = FLOW_HOOKS=tools/hooks laypnr -no_splash -threads $(PNR_ROUTE_THREADS)

# Simulation and equivalence
SIM = poppy

# Four-state runs of the project's own checks: $(call SIM_CHECK,FILE_LIST,TOP)
SIM_CHECK = $(SIM) sim --threads 4 -nospecify -f $(1) --top $(2)

# The same with a parameter of the bench's top set:
# $(call SIM_CHECK_PARAMETER,FILE_LIST,TOP,NAME=VALUE)
SIM_CHECK_PARAMETER = $(call SIM_CHECK,$(1),$(2)) -G $(3)

# Four-state run that writes the activity of one window and stops at its
# end, times in ticks: $(call SIM_ACTIVITY,FILE_LIST,TOP,ACTIVITY,SCOPE,START,END,STATUS)
SIM_ACTIVITY = $(SIM) sim --threads 4 -nospecify -f $(1) --top $(2) --activity $(3) --activity-scope $(4) \
	--activity-from $(5) -timeout $(6) --status $(7) --status-ended
EQUIV = eqcheck

# Open tools: pictures and the Python with klayout
OPENROAD = QT_QPA_PLATFORM=offscreen openroad -no_splash
PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# Versions, for the run records
TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version; openroad -version
