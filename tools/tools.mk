# Synthesis, layout and equivalence tools of the flow, included by the Makefile

THREADS ?= 8

# gatesyn
SYNTH_TOOL = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_EFFORT ?= medium
SYNTH_RUN = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
SYNTH_VERSION = $(SYNTH_TOOL) --version

# Cells that synthesis and layout repair must not use: flops without a scan twin, other
# edges and kinds of storage, scan flops (added by the layout flow), free clock gates,
# delay cells and the smallest drive strengths.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* SDF* DHL* DLL* ICG* HB*

# laypnr
LAYOUT_TOOL = laypnr
LAYOUT_RUN = $(LAYOUT_TOOL) -threads $(THREADS) -exit
LAYOUT_VERSION = $(LAYOUT_TOOL) -version
# Routed hold repair of release 1.0's hold stage, a command of laypnr's own
export ROUTED_REPAIR_HOOK := tools/routed_repair.tcl
# Setup repair limited to failing paths, an option of laypnr's own: in every level's
# global-route repair, and behind the clock tree for a level whose settings ask for it
# (the four-lane derivative)
export FEW_CELLS_HOOK := tools/few_cells.tcl
# Model step of the hand-off for a level whose paths from the ports pass a gate with two
# inputs on one net, which laypnr would otherwise time as switching together
SEPARATE_INPUTS_HOOK := tools/separate_inputs.tcl

# eqcheck, with the reference written by gatesyn
EQUIV_TOOL = eqcheck
# Reference netlist of the RTL for a proof, written by gatesyn with the scan outputs
# removed: $(1) top module, $(2) parameter settings NAME=VALUE, $(3) output, $(4) RTL files
EQUIV_REFERENCE = $(SYNTH_TOOL) ref --top $(1) $(foreach setting,$(2),-G $(setting)) \
  $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out -o $(3) $(4)
EQUIV_JOB = tools/eqcheck_job.py
EQUIV_BUDGET_S ?= 1800
EQUIV_RUN = $(EQUIV_TOOL) --config
EQUIV_VERSION = $(EQUIV_TOOL) --version

# poppy
SIM_TOOL = poppy
SIM_VERSION = $(SIM_TOOL) --version
# The simulator through tools/simulate.sh, which takes the model's cache folder and its
# threads from SIM_CACHE and SIM_THREADS. Scripts that change folder find it by its full path.
SIM_RUN = sh $(abspath tools/simulate.sh)
