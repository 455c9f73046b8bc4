# Crux-EBC: synthesis, floorplan and placement of the flat block crux_ebc

include tools/tools.mk

DESIGN := crux_ebc
# LANES is the RTL's own unless given, as in make synth LANES=4
LANES ?=
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Sources, in the order of design.json: the package first, then the units
RTL_FILES ?= $(shell python3 -c 'import glob, json; files = json.load(open("design.json"))["files"]; \
  seen = []; [seen.append(f) for pattern in files for f in sorted(glob.glob(pattern)) if f not in seen]; print(" ".join(seen))')

# Libraries at the slow corner (SS, 0.63 V, 100 C): RVT, LVT and SLVT
VT_FLAVOURS := RVT LVT SLVT
CELL_LIBS := $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
# The same flavours at the fast corner (FF, 0.77 V, 0 C), for hold from the clock tree on
FAST_CELL_LIBS := $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# Constraints by mode
FUNC_SDC := constraints/crux_ebc_func.sdc
SHIFT_SDC := constraints/crux_ebc_shift.sdc
FLOW_SDC := constraints/crux_ebc_flow.sdc
SIGNOFF_SDC_DIR := /opt/signoff
UNIT_MODULES := ebc_intake ebc_lane ebc_output ebc_ring_node ebc_registers ebc_feedthrough

# Build folders
SYNTH_DIR := build/synth
LAYOUT_DIR := build/layout
EQUIV_DIR := build/equivalence
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

export DESIGN_TOP := $(DESIGN)
export LANES THREADS SYNTH_DIR LAYOUT_DIR SYNTH_NETLIST SYNTH_EFFORT PLATFORM_DIR FLOW_SDC SIGNOFF_SDC_DIR
export CELL_LIBS MACRO_LIBS TECH_LEF CELL_LEFS RTL_FILES UNIT_MODULES DONT_USE
export SLOW_LIBS := $(CELL_LIBS)
export FAST_LIBS := $(FAST_CELL_LIBS)
export SDC := $(FUNC_SDC)
export FUNC_SDC SHIFT_SDC
# Constraints of the level's modes are constraints/$(SDC_PREFIX)_MODE.sdc.
SDC_PREFIX ?= $(DESIGN)
# A speed grade's layout settings and the DEF whose outline it keeps
FLOW_GRADE ?=
GRADE_OUTLINE_DEF ?=
export FLOW_GRADE GRADE_OUTLINE_DEF

.PHONY: all synth floorplan place cts global-route route final gds clock-report signoff ci-flow equivalence early check-floorplan timing versions clean FORCE
all: place

# Stage sums
# A stage runs again only when the content of its inputs changes. Each keeps a sum of
# its input files and settings, which is rewritten only when it differs.
refresh_sum = mkdir -p $(@D); { sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Runs a step, keeps its log and adds its run time to runtime.txt in its folder.
define timed
@echo "$(1): $(2)"
@start=$$(date +%s.%N); \
if $(3) > $(4) 2>&1; then \
  echo "$(2) $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s" >> $(dir $(4))runtime.txt; \
else \
  tail -30 $(4); echo "$(2) failed, see $(4)"; exit 1; \
fi
endef

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sum: FORCE
	@$(call refresh_sum,$(RTL_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC) $(SIGNOFF_SDC_DIR)/sdc.tcl,$(LANES) $(SYNTH_EFFORT) $(DONT_USE) $(CELL_LIBS) $(MACRO_LIBS) $(UNIT_MODULES))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sum
	@rm -rf $(SYNTH_DIR)/stages
	$(call timed,synthesis,synth,$(SYNTH_RUN),$(SYNTH_DIR)/synth.log)
	@cat $(SYNTH_DIR)/units.txt

# Layout stages
# $(1) database, $(2) script, $(3) input database or netlist
# Each stage runs on a fixed set of cores, so that run times compare between runs.
LAYOUT_CPUS ?= 0-7
LAYOUT_WORDS = $(LANES) $(THREADS) $(DONT_USE) $(CELL_LIBS) $(FAST_CELL_LIBS) $(MACRO_LIBS) $(PLATFORM_DIR)
define layout_stage
$(LAYOUT_DIR)/$(1).sum: $(3) FORCE
	@$$(call refresh_sum,$(3) flow/settings.tcl flow/$(2).tcl $(FLOW_SDC) $(FLOW_GRADE),$(LAYOUT_WORDS))

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).sum
	$$(call timed,layout,$(2),taskset -c $(LAYOUT_CPUS) $(LAYOUT_RUN) flow/$(2).tcl,$(LAYOUT_DIR)/$(2).log)
endef

$(eval $(call layout_stage,1_floorplan,floorplan,$(SYNTH_NETLIST) $(GRADE_OUTLINE_DEF)))
$(eval $(call layout_stage,2_grid,grid,$(LAYOUT_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_scan_swap,scan_swap,$(LAYOUT_DIR)/2_grid.odb))
$(eval $(call layout_stage,4_global_place,global_place,$(LAYOUT_DIR)/3_scan_swap.odb))
$(eval $(call layout_stage,5_scan_stitch,scan_stitch,$(LAYOUT_DIR)/4_global_place.odb))
# A level that sets SPARE_CELLS makes its spare cells in a stage of their own, whose
# database detailed placement then reads.
SPARE_CELLS ?=
export PLACE_INPUT_DB := $(LAYOUT_DIR)/$(if $(SPARE_CELLS),5_spare_cells,5_scan_stitch).odb
ifneq ($(SPARE_CELLS),)
$(eval $(call layout_stage,5_spare_cells,spare_cells,$(LAYOUT_DIR)/5_scan_stitch.odb))
endif
$(eval $(call layout_stage,6_detail_place,detail_place,$(PLACE_INPUT_DB)))
$(eval $(call layout_stage,7_clock_tree,clock_tree,$(LAYOUT_DIR)/6_detail_place.odb))
$(eval $(call layout_stage,8_repair_timing,repair_timing,$(LAYOUT_DIR)/7_clock_tree.odb $(FEW_CELLS_HOOK)))
$(eval $(call layout_stage,9_global_route,global_route,$(LAYOUT_DIR)/8_repair_timing.odb $(FEW_CELLS_HOOK)))
$(eval $(call layout_stage,10_detail_route,detail_route,$(LAYOUT_DIR)/9_global_route.odb))
$(eval $(call layout_stage,11_eco,eco,$(LAYOUT_DIR)/10_detail_route.odb $(FUNC_SDC) $(SHIFT_SDC) $(ROUTED_REPAIR_HOOK)))
$(eval $(call layout_stage,12_final,final,$(LAYOUT_DIR)/11_eco.odb))

floorplan: $(LAYOUT_DIR)/2_grid.odb

place: $(LAYOUT_DIR)/6_detail_place.odb timing

cts: $(LAYOUT_DIR)/8_repair_timing.odb

global-route: $(LAYOUT_DIR)/9_global_route.odb

route: $(LAYOUT_DIR)/10_detail_route.odb

final: $(LAYOUT_DIR)/12_final.odb clock-report

# GDS: the final DEF over the kit's cell layouts, with the platform's layer map
KLAYOUT ?= klayout
FINAL_GDS := $(LAYOUT_DIR)/$(DESIGN).gds
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt
gds: $(FINAL_GDS)

$(LAYOUT_DIR)/gds.sum: $(LAYOUT_DIR)/12_final.odb FORCE
	@$(call refresh_sum,$(LAYOUT_DIR)/12_final.def flow/stream_gds.py $(CELL_GDS) $(LAYER_MAP),$(TECH_LEF) $(CELL_LEFS))

$(FINAL_GDS): $(LAYOUT_DIR)/gds.sum
	$(call timed,layout,gds,$(KLAYOUT) -zz -rd def_file=$(LAYOUT_DIR)/12_final.def -rd gds_file=$@ \
	  -rd lyt=$(LAYER_MAP) -rd lefs="$(TECH_LEF) $(CELL_LEFS)" -rd cells="$(CELL_GDS)" -r flow/stream_gds.py,$(LAYOUT_DIR)/gds.log)

# The clock report is made before sign-off (see clock-report below)
CLOCK_REPORT := $(LAYOUT_DIR)/clock_report.txt

# Sign-off of the routed block: functional peak, then the shift variant
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SHIFT_VARIANT := -D variant=shift -D run=shift -D window_from=shift_from_ns -D window_to=shift_to_ns
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, SIGNOFF_FLAGS=--release applies the release bars
SIGNOFF_FLAGS ?=
# make signoff builds and signs off every level, and builds and checks each level's
# hand-off views. The three-lane levels' sign-off runs go two at a time, each on
# SIGNOFF_JOBS cores, so that a pair stays within the machine's 15 cores and its memory,
# and the four-lane levels' runs one at a time, after every level's checks and views
# (metal_eco/layout.mk). Other make jobs run the flows, the checks and the views beside the
# three-lane pairs, and -k lets every level finish after a failure.
SIGNOFF_JOBS ?= 7
SIGNOFF_PARALLEL ?= 2
SIGNOFF_MAKE_JOBS ?= 4
SIGNOFF_SLOTS := build/signoff_slots
.PHONY: signoff-levels signoff-views
signoff:
	@$(MAKE) --no-print-directory -k -j$(SIGNOFF_MAKE_JOBS) signoff-levels SIGNOFF_CHAIN=1

signoff-levels: $(LAYOUT_DIR)/signoff.done signoff-views

# One sign-off run of a level's variant: $(1) level folder, $(2) configuration, $(3) variant,
# $(4) its -D settings. The run is marked done only when its log ends in SIGNOFF PASS, so
# that a run stopped without a verdict (run 20: by the kernel, for memory) is not done, and
# the level's own rule fails after its checks if either variant is not done. A run that a
# signal ends is run again once by scripts/signoff_slot.sh, holding every slot (run 21).
define signoff_variant
$(1)/signoff_$(3).done: $(1)/signoff.sum
	@rm -f $$@
	SLOT_DIR=$(SIGNOFF_SLOTS) SLOTS=$(SIGNOFF_PARALLEL) sh scripts/signoff_slot.sh \
	  signoff run $(2) $(4) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(1)/signoff_$(3).log 2>&1; echo "$(2) $(3): $$$$(tail -1 $(1)/signoff_$(3).log)"
	@if tail -1 $(1)/signoff_$(3).log | grep -q "^SIGNOFF PASS "; then touch $$@; fi
endef
signoff_variants_done = for variant in func shift; do test -e $(1)/signoff_$$variant.done || exit 1; done

# A level's sign-off depends on its own rows of runs/signoff.csv alone, counted under the
# file's name, so that recording another level does not sign this one off again.
level_rows = { grep -E '^(name|$(1)-[a-z]+),' runs/signoff.csv | sha256sum | sed 's|-$$|runs/signoff.csv|'; }
refresh_signoff_sum = mkdir -p $(@D); { sha256sum $(1); $(call level_rows,$(2)); sha256sum $(3); echo '$(4)'; } | sha256sum > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT_DIR)/signoff.sum: $(FINAL_GDS) $(CLOCK_REPORT) FORCE
	@$(call refresh_signoff_sum,$(SIGNOFF_CONFIG),$(DESIGN),signoff/$(DESIGN).limits.toml $(wildcard signoff/pending) design.json \
	  $(FUNC_SDC) $(SHIFT_SDC) $(SYNTH_NETLIST) $(LAYOUT_DIR)/12_final.def $(FINAL_GDS) $(RTL_FILES) $(wildcard tb/*.sv sim/*.v),$(SIGNOFF_FLAGS))

$(eval $(call signoff_variant,$(LAYOUT_DIR),$(SIGNOFF_CONFIG),func,))
$(eval $(call signoff_variant,$(LAYOUT_DIR),$(SIGNOFF_CONFIG),shift,$(SHIFT_VARIANT)))

# A level's checks on its final netlist and layout need no sign-off report, so they run
# as soon as its layout is done, and record their status for the level's sign-off rule,
# which then adds the target checks on the reports. In make signoff the four-lane levels'
# sign-off runs wait for every level's checks and views, so that nothing runs beside them.
.PHONY: checks-$(DESIGN) checks-run-$(DESIGN)
checks-$(DESIGN): $(LAYOUT_DIR)/signoff.sum
	@rm -f $(LAYOUT_DIR)/checks.status
	@$(MAKE) --no-print-directory checks-run-$(DESIGN); echo $$? > $(LAYOUT_DIR)/checks.status
checks-run-$(DESIGN):
	$(MAKE) scan-shift SCAN_NETLIST=$(LAYOUT_DIR)/12_final.v
	$(MAKE) reset-xcheck-final

level_checks_passed = test "$$(cat $(1)/checks.status 2>/dev/null)" = 0 || { echo "checks of $(2) failed"; exit 1; }

$(LAYOUT_DIR)/signoff.done: $(LAYOUT_DIR)/signoff_func.done $(LAYOUT_DIR)/signoff_shift.done checks-$(DESIGN)
	@rm -f $@
	@$(call level_checks_passed,$(LAYOUT_DIR),$(DESIGN))
	$(MAKE) check-targets TARGET_NETLIST=$(LAYOUT_DIR)/12_final.v REPORTS="build/signoff/$(DESIGN)-func/report.json build/signoff/$(DESIGN)-shift/report.json"
	@$(call signoff_variants_done,$(LAYOUT_DIR))
	@touch $@

# Clock insertion delay and skew by group and mode on the last routed database
clock-report: $(CLOCK_REPORT)

$(CLOCK_REPORT): $(LAYOUT_DIR)/12_final.odb scripts/flow_clock_report.tcl
	@REPORT_DB=$< REPORT_FILE=$@ REPORT_EXTRACT=1 taskset -c $(LAYOUT_CPUS) $(LAYOUT_RUN) scripts/flow_clock_report.tcl \
	  > $(LAYOUT_DIR)/clock_report.log 2>&1 || (tail -20 $(LAYOUT_DIR)/clock_report.log; exit 1)
	@grep "^clock report" $(LAYOUT_DIR)/clock_report.log

# Picture of the routed block for the documents, and the static drop maps of the last
# sign-off run of each variant, with their scale and the rail's bumps
.PHONY: layout-image ir-maps
# The picture shows the ECO level's routed block unless IMAGE_DEF names another DEF.
IMAGE_DEF ?= $(ECO_LAYOUT_DIR)/final.def
IMAGE_FILE ?= doc/layout.png
layout-image:
	IMAGE_DEF=$(IMAGE_DEF) IMAGE_FILE=$(IMAGE_FILE) QT_QPA_PLATFORM=offscreen \
	  openroad -exit scripts/flow_layout_image.tcl > $(LAYOUT_DIR)/layout_image.log 2>&1 || (tail -20 $(LAYOUT_DIR)/layout_image.log; exit 1)

# The maps come from the last sign-off run of the ECO level unless IR_LEVEL names another.
IR_LEVEL ?= crux_ebc_eco1
ir-maps:
	@die=$$(awk '/^DIEAREA/ { print $$7 / 1000, $$8 / 1000 }' $(LAYOUT_DIR)/12_final.def); \
	for variant in func shift; do for rail in VDD VSS; do \
	  python3 scripts/ir_map.py build/signoff/$(IR_LEVEL)-$$variant/ir/$$rail.voltage.csv --rail $$rail --die $$die \
	    --scale-mv 16.8 --config signoff/$(IR_LEVEL).toml --out doc/ir_$${variant}_$$rail.png || exit 1; \
	done; done

# Worst setup and hold of the port paths by port group, in each sign-off mode at SS and FF,
# on the final database unless PORT_DB names another stage
PORT_DB ?= $(LAYOUT_DIR)/12_final.odb
PORT_EXTRACT ?= 1
PORT_REPORT ?= $(LAYOUT_DIR)/port_timing.txt
.PHONY: port-timing
port-timing:
	@rm -f $(PORT_REPORT)
	@for mode in func shift; do for corner in slow fast; do \
	  REPORT_DB=$(PORT_DB) REPORT_SDC=constraints/$(SDC_PREFIX)_$$mode.sdc REPORT_MODE=$$mode REPORT_CORNER=$$corner \
	    REPORT_EXTRACT=$(PORT_EXTRACT) $(LAYOUT_RUN) scripts/port_timing.tcl > $(PORT_REPORT).log 2>&1 \
	    || { tail -20 $(PORT_REPORT).log; exit 1; }; \
	  grep "^port timing" $(PORT_REPORT).log | tee -a $(PORT_REPORT); \
	done; done

# Placed timing at SS under the layout constraints and both sign-off modes
TIMING_MODES := flow func shift
timing: $(foreach mode,$(TIMING_MODES),$(LAYOUT_DIR)/timing_$(mode).txt)

$(LAYOUT_DIR)/timing_%.txt: $(LAYOUT_DIR)/6_detail_place.odb constraints/$(SDC_PREFIX)_%.sdc flow/timing.tcl
	@REPORT_DB=$< REPORT_SDC=constraints/$(SDC_PREFIX)_$*.sdc REPORT_FILE=$@ $(LAYOUT_RUN) flow/timing.tcl > $(LAYOUT_DIR)/timing_$*.log 2>&1 \
	  || (tail -20 $(LAYOUT_DIR)/timing_$*.log; exit 1)
	@grep "^timing " $(LAYOUT_DIR)/timing_$*.log

# CI subset: through global placement and the scan stitch, held to the layout checks
CI_DB := $(LAYOUT_DIR)/5_scan_stitch.odb
ci-flow: $(CI_DB)
	@for sdc in $(FLOW_SDC) $(FUNC_SDC) $(SHIFT_SDC); do \
	  CHECK_DB=$(CI_DB) CHECK_SDC=$$sdc CHECK_GRID_ONLY=1 $(LAYOUT_RUN) flow/checks.tcl > $(LAYOUT_DIR)/checks_$$(basename $$sdc .sdc).log 2>&1; \
	  status=$$?; grep "^FLOW CHECK" $(LAYOUT_DIR)/checks_$$(basename $$sdc .sdc).log; \
	  if [ $$status -ne 0 ]; then tail -5 $(LAYOUT_DIR)/checks_$$(basename $$sdc .sdc).log; exit 1; fi; \
	done

# Equivalence of the last netlist of the CI subset with the RTL, in functional mode
EQUIV_CLOCKS := clk ring_clk scan_clk0 scan_clk1 scan_clk2 scan_clk3
equivalence: $(CI_DB)
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/source
	$(call EQUIV_REFERENCE,$(DESIGN),$(if $(LANES),LANES=$(LANES)),$(EQUIV_DIR)/source/reference.v,$(RTL_FILES)) \
	  > $(EQUIV_DIR)/reference.log 2>&1
	python3 $(EQUIV_JOB) --work $(EQUIV_DIR)/run --netlist $(LAYOUT_DIR)/5_scan_stitch.v \
	  --reference $(EQUIV_DIR)/source/reference.v --hints $(SYNTH_DIR)/stages \
	  --libs $(realpath $(CELL_LIBS) $(MACRO_LIBS)) --clocks $(EQUIV_CLOCKS) --hold scan_en=0 \
	  --budget $(EQUIV_BUDGET_S) --threads $(THREADS)
	cd $$(realpath $(EQUIV_DIR)/run) && $(EQUIV_RUN) job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; exit $$status

# Sign-off constraint and tap check on the CI placement
EARLY_DEF := $(LAYOUT_DIR)/5_scan_stitch.def
early: $(CI_DB)
	signoff run signoff/$(DESIGN).toml --early $(EARLY_DEF)

# Floorplan and scan targets on the placed design and the layout settings
# A grade that keeps another level's outline is held to it, as CHECK_OUTLINE_DEF names it.
CHECK_OUTLINE_DEF ?=
check-floorplan: $(LAYOUT_DIR)/6_detail_place.odb
	python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/6_detail_place.def \
	  --settings flow/settings.tcl --chains $(LAYOUT_DIR)/scan_chains.txt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(if $(CHECK_OUTLINE_DEF),--outline-def $(CHECK_OUTLINE_DEF))

versions:
	@$(SYNTH_VERSION); $(LAYOUT_VERSION); $(EQUIV_VERSION); $(SIM_VERSION)

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(EQUIV_DIR)

FORCE:

# Four-state reset check of the control outputs, on the RTL
.PHONY: reset-xcheck ci
reset-xcheck:
	SIM="$(SIM_RUN)" sh scripts/reset_xcheck.sh

# Every run of the top-level bench with the checkers bound into the RTL
.PHONY: bench-probes
bench-probes:
	SIM="$(SIM_RUN)" sh scripts/bench_probes.sh

# Every CI step, with a count at the end
ci:
	bash scripts/ci.sh

# Staggered-shift flush of every scan chain in the simulator, on the stitched netlist
# unless SCAN_NETLIST names another, such as the final one
.PHONY: scan-shift
SCAN_NETLIST ?= $(LAYOUT_DIR)/5_scan_stitch.v
SCAN_CHAIN_LIST ?= $(LAYOUT_DIR)/scan_chains.txt
scan-shift:
	SIM="$(SIM_RUN)" FLOW_HOME=$(FLOW_HOME) sh scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAIN_LIST)

# Hand-off views: the routed database, GDS and netlist as built, the abstract, parasitics,
# sign-off constraints, one timing model per mode and corner, each from a session of its
# own with that corner's libraries, and the scan description traced from the netlist.
# They are release 1.0's unless HANDOFF_SOURCE names another level's database, DEF and
# netlist (without their extensions) and HANDOFF_GDS its GDS, as eco-handoff does.
HANDOFF_DIR := build/handoff
HANDOFF_SOURCE := $(LAYOUT_DIR)/12_final
HANDOFF_GDS := $(FINAL_GDS)
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
handoff_libs = $(subst _SS_,_$(1)_,$(CELL_LIBS)) $(MACRO_LIBS)
handoff_run = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_SOURCE).odb HANDOFF_LIBS="$(call handoff_libs,$(2))" HANDOFF_STEP=$(1) $(3) $(LAYOUT_RUN) flow/handoff.tcl

# HANDOFF_MODEL_HOOK names a script of the layout tool's settings that a level's model
# sessions source before the model is written. Every level's models time the inputs of a
# gate that share one net one by one, as OpenSTA and sign-off do: out_ready passes such a
# gate on its way into u_output in the grade, and since the port reset mend in release
# 1.0's and 1.1's layouts too, where the tool's default gave the hold arc of out_ready
# 3.4 to 4.2 ps more than static timing at TT and FF.
HANDOFF_MODEL_HOOK := $(SEPARATE_INPUTS_HOOK)
define handoff_model
$(call timed,handoff,model_$(1)_$(2),$(call handoff_run,model,$(2),HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_MODEL_HOOK=$(HANDOFF_MODEL_HOOK)),$(HANDOFF_WORK)/model_$(1)_$(2).log)

endef

.PHONY: handoff check-views eco-handoff eco-check-views
# HANDOFF_THREADS sets the threads of the sessions alone. THREADS is an input of every
# layout stage, so setting it on the command line would build them all again.
HANDOFF_THREADS := $(THREADS)
handoff: private THREADS := $(HANDOFF_THREADS)
handoff: $(HANDOFF_GDS)
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_WORK)
	cp $(HANDOFF_SOURCE).odb $(HANDOFF_DIR)/$(DESIGN).odb
	cp $(HANDOFF_SOURCE).def $(HANDOFF_DIR)/$(DESIGN).def
	cp $(HANDOFF_SOURCE).v $(HANDOFF_DIR)/$(DESIGN).v
	cp $(HANDOFF_GDS) $(FUNC_SDC) $(SHIFT_SDC) $(HANDOFF_DIR)/
	$(call timed,handoff,views,$(call handoff_run,views,SS),$(HANDOFF_WORK)/views.log)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_model,$(mode),$(corner))))
	python3 scripts/scan_description.py --netlist $(HANDOFF_DIR)/$(DESIGN).v --lef $(CELL_LEFS) \
	  --shift-sdc $(SHIFT_SDC) --output $(HANDOFF_DIR)/$(DESIGN)_scan.json
	@ls $(HANDOFF_DIR)

# The views held to each other: the abstract against the DEF and the port table, and each
# timing model against OpenSTA on the netlist and parasitics of its corner. With
# VIEWS_REFERENCE the abstract's pins are held to that DEF's pins as well. Each OpenSTA
# session takes four threads, and VIEWS_JOBS of them run at a time.
VIEWS_JOBS ?= 2
check-views:
	python3 scripts/check_views.py --dir $(HANDOFF_DIR) --design $(DESIGN) --ports doc/interface.rst \
	  --modes $(HANDOFF_MODES) $(foreach corner,$(HANDOFF_CORNERS),--libs $(corner) $(call handoff_libs,$(corner))) \
	  --jobs $(VIEWS_JOBS) $(if $(VIEWS_REFERENCE),--reference-def $(VIEWS_REFERENCE))

# The same views of the release 1.1 ECO database, in its own folder. Its abstract must keep
# release 1.0's pins, so they are held to release 1.0's final DEF, the ECO's start, which
# does not wait for release 1.0's own hand-off.
eco-handoff:
	@$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_SOURCE=$(ECO_LAYOUT_DIR)/final HANDOFF_GDS=$(ECO_GDS)

eco-check-views:
	@$(MAKE) --no-print-directory check-views HANDOFF_DIR=$(ECO_DIR)/handoff VIEWS_REFERENCE=$(LAYOUT_DIR)/12_final.def

# Targets that sign-off does not measure: SLVT share and starting utilization on the CI
# placement, and with REPORTS the static drop of each workload's sign-off run
.PHONY: check-targets
TARGET_NETLIST ?= $(LAYOUT_DIR)/5_scan_stitch.v
check-targets:
	python3 scripts/check_targets.py --netlist $(TARGET_NETLIST) --def $(LAYOUT_DIR)/1_floorplan.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(foreach report,$(REPORTS),--report $(report))

# Four-state reset check of the final netlist, with the cell models that the scan
# flush of the final netlist prepared
.PHONY: reset-xcheck-final
reset-xcheck-final:
	SIM="$(SIM_RUN)" WORK=build/reset_xcheck_final sh scripts/reset_xcheck.sh rtl/crux_ebc_pkg.sv $(LAYOUT_DIR)/12_final.v \
	  $(wildcard build/scan/models/*.v) sim/fakeram_256x64.v sim/fakeregfile_128x64.v

# Release 1.1: the BYTES_OUT register as an ECO on release 1.0's routed database
# The patches in eco/ are applied to a copy of the RTL, testbench and model in the build
# folder, in the order of ECO_PATCHES; rtl/, tb/ and model/ stay as release 1.0 has them.
ECO := crux_ebc_eco1
ECO_DIR := build/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch eco/model.patch eco/unit.patch)
ECO_COPIED := rtl tb model tests/unit
ECO_RTL_FILES = $(ECO_SRC)/rtl/crux_ebc_pkg.sv $(filter-out $(ECO_SRC)/rtl/crux_ebc_pkg.sv $(ECO_SRC)/rtl/crux_ebc.sv,$(sort $(wildcard $(ECO_SRC)/rtl/ebc_*.sv))) $(ECO_SRC)/rtl/crux_ebc.sv
ECO_SYNTH_DIR := $(ECO_DIR)/synth

.PHONY: eco-source eco-synth
eco-source: $(ECO_SRC)/patched.sum

$(ECO_SRC)/inputs.sum: FORCE
	@$(call refresh_sum,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),$(ECO_PATCHES))

$(ECO_SRC)/patched.sum: $(ECO_SRC)/inputs.sum
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests
	@mkdir -p $(ECO_SRC)/tests && cp -r rtl tb model $(ECO_SRC)/ && cp -r tests/unit $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 -i $(CURDIR)/$$patch || exit 1; done
	@echo "eco: $(ECO_PATCHES) applied in $(ECO_SRC)"
	@cp $< $@

# Synthesis of the patched RTL with the release's script and settings: the reference of the
# ECO's equivalence, and the cells that the ECO adds
eco-synth: eco-source
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

# ECO layout stages on release 1.0's final database, each restarted only when its inputs change
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_REGISTERS := u_output.segment_sent* u_output.sent_length* u_registers.sent_seen* u_registers.length_seen* u_registers.bytes_out*
ECO_GATES := u_registers.u_bytes_out_gate.u_icg
ECO_CHANGED := u_ring_node.read_hold* u_ring_node.error_hold*
export ECO_LAYOUT_DIR

# The scan stitch writes release 1.0's chain list.
$(LAYOUT_DIR)/scan_chains.txt: $(LAYOUT_DIR)/5_scan_stitch.odb ;

# The final stage writes release 1.0's final DEF beside its database; the ECO's repair
# stage reads it (the cells it keeps locked), and in an empty build it exists only then.
$(LAYOUT_DIR)/12_final.def: $(LAYOUT_DIR)/12_final.odb ;

# Written anew on every call, after the patched synthesis is brought up to date; the logic
# stage runs again only if its content changes.
$(ECO_LAYOUT_DIR)/cones.tcl: eco-synth $(SYNTH_NETLIST) eco/cones.py
	@mkdir -p $(@D)
	python3 eco/cones.py --patched $(ECO_SYNTH_DIR)/crux_ebc.v --release $(SYNTH_NETLIST) \
	  --registers $(ECO_REGISTERS) --gates $(ECO_GATES) --changed $(ECO_CHANGED) --output $@

define eco_stage
$(ECO_LAYOUT_DIR)/$(1).sum: $(3) FORCE
	@$$(call refresh_sum,$(3) flow/settings.tcl eco/$(2).tcl $(FLOW_SDC) $(FUNC_SDC) $(SHIFT_SDC),$(LAYOUT_WORDS))

$(ECO_LAYOUT_DIR)/$(1).odb: $(ECO_LAYOUT_DIR)/$(1).sum
	$$(call timed,eco,$(2),taskset -c $(LAYOUT_CPUS) $(LAYOUT_RUN) eco/$(2).tcl,$(ECO_LAYOUT_DIR)/$(2).log)
endef

$(eval $(call eco_stage,1_logic,logic,$(LAYOUT_DIR)/12_final.odb $(ECO_LAYOUT_DIR)/cones.tcl $(LAYOUT_DIR)/scan_chains.txt))
$(eval $(call eco_stage,2_route,route,$(ECO_LAYOUT_DIR)/1_logic.odb))
$(eval $(call eco_stage,3_repair,repair,$(ECO_LAYOUT_DIR)/2_route.odb $(LAYOUT_DIR)/12_final.def))

# Any layout script in the flow's environment, as in make layout-run SCRIPT=path
.PHONY: layout-run
layout-run:
	taskset -c $(LAYOUT_CPUS) $(LAYOUT_RUN) $(SCRIPT)
$(eval $(call eco_stage,final,final,$(ECO_LAYOUT_DIR)/3_repair.odb))

# ECO GDS, as release 1.0's
ECO_GDS := $(ECO_LAYOUT_DIR)/$(DESIGN).gds
$(ECO_LAYOUT_DIR)/gds.sum: $(ECO_LAYOUT_DIR)/final.odb FORCE
	@$(call refresh_sum,$(ECO_LAYOUT_DIR)/final.def flow/stream_gds.py $(CELL_GDS) $(LAYER_MAP),$(TECH_LEF) $(CELL_LEFS))

$(ECO_GDS): $(ECO_LAYOUT_DIR)/gds.sum
	$(call timed,eco,gds,$(KLAYOUT) -zz -rd def_file=$(ECO_LAYOUT_DIR)/final.def -rd gds_file=$@ \
	  -rd lyt=$(LAYER_MAP) -rd lefs="$(TECH_LEF) $(CELL_LEFS)" -rd cells="$(CELL_GDS)" -r flow/stream_gds.py,$(ECO_LAYOUT_DIR)/gds.log)

# Clock report of the ECO database, with the new flops against their group's registers
ECO_CLOCK_REPORT := $(ECO_LAYOUT_DIR)/clock_report.txt
$(ECO_CLOCK_REPORT): $(ECO_LAYOUT_DIR)/final.odb scripts/flow_clock_report.tcl
	@REPORT_DB=$< REPORT_FILE=$@ REPORT_EXTRACT=1 REPORT_NEW_FLOPS="$(ECO_REGISTERS)" LAYOUT_DIR=$(ECO_LAYOUT_DIR) \
	  taskset -c $(LAYOUT_CPUS) $(LAYOUT_RUN) scripts/flow_clock_report.tcl \
	  > $(ECO_LAYOUT_DIR)/clock_report.log 2>&1 || (rm -f $@; tail -20 $(ECO_LAYOUT_DIR)/clock_report.log; exit 1)
	@grep "^clock report" $(ECO_LAYOUT_DIR)/clock_report.log

.PHONY: eco eco-clock-report
eco: $(ECO_GDS) $(ECO_CLOCK_REPORT)
eco-clock-report: $(ECO_CLOCK_REPORT)

# Sign-off of the ECO level, with the flush, reset check and targets on its own final netlist.
# Its starting utilization is that of the patched synthesis on release 1.0's core.
ECO_CONFIG := signoff/$(ECO).toml
$(ECO_LAYOUT_DIR)/signoff.sum: $(ECO_GDS) $(ECO_CLOCK_REPORT) eco-synth FORCE
	@$(call refresh_signoff_sum,$(ECO_CONFIG),$(ECO),signoff/$(ECO).limits.toml $(wildcard signoff/pending tb/pending) eco/design.json \
	  $(FUNC_SDC) $(SHIFT_SDC) $(ECO_SYNTH_DIR)/crux_ebc.v $(ECO_LAYOUT_DIR)/final.def $(ECO_GDS) $(ECO_SRC)/patched.sum $(wildcard sim/*.v),$(SIGNOFF_FLAGS))

signoff-levels: $(ECO_LAYOUT_DIR)/signoff.done

$(eval $(call signoff_variant,$(ECO_LAYOUT_DIR),$(ECO_CONFIG),func,))
$(eval $(call signoff_variant,$(ECO_LAYOUT_DIR),$(ECO_CONFIG),shift,$(SHIFT_VARIANT)))

.PHONY: checks-$(ECO) checks-run-$(ECO)
checks-$(ECO): $(ECO_LAYOUT_DIR)/signoff.sum
	@rm -f $(ECO_LAYOUT_DIR)/checks.status
	@$(MAKE) --no-print-directory checks-run-$(ECO); echo $$? > $(ECO_LAYOUT_DIR)/checks.status
checks-run-$(ECO):
	WORK=$(ECO_DIR)/scan $(MAKE) scan-shift SCAN_NETLIST=$(ECO_LAYOUT_DIR)/final.v SCAN_CHAIN_LIST=$(ECO_LAYOUT_DIR)/scan_chains.txt
	$(MAKE) eco-reset-xcheck

$(ECO_LAYOUT_DIR)/signoff.done: $(ECO_LAYOUT_DIR)/signoff_func.done $(ECO_LAYOUT_DIR)/signoff_shift.done checks-$(ECO)
	@rm -f $@
	@$(call level_checks_passed,$(ECO_LAYOUT_DIR),$(ECO))
	python3 scripts/check_targets.py --netlist $(ECO_LAYOUT_DIR)/final.v --def $(LAYOUT_DIR)/1_floorplan.def \
	  --synth-netlist $(ECO_SYNTH_DIR)/crux_ebc.v --lef $(TECH_LEF) $(CELL_LEFS) \
	  --report build/signoff/$(ECO)-func/report.json --report build/signoff/$(ECO)-shift/report.json
	@$(call signoff_variants_done,$(ECO_LAYOUT_DIR))
	@touch $@

# Four-state reset check of the ECO's final netlist, with the cell models of its scan flush
.PHONY: eco-reset-xcheck
eco-reset-xcheck:
	SIM="$(SIM_RUN)" WORK=$(ECO_DIR)/reset_xcheck_final sh scripts/reset_xcheck.sh rtl/crux_ebc_pkg.sv $(ECO_LAYOUT_DIR)/final.v \
	  $(wildcard $(ECO_DIR)/scan/models/*.v) sim/fakeram_256x64.v sim/fakeregfile_128x64.v

# Release 1.2: the 1 GHz speed grade, a new implementation of release 1.1's RTL with its
# own scan-group patch, in release 1.0's outline and pins. It runs the flow above in its
# own build folder with its own constraints and settings.
GRADE := crux_ebc_1ghz
GRADE_DIR := build/$(GRADE)
GRADE_SRC := $(GRADE_DIR)/src
GRADE_PATCHES := $(ECO_PATCHES) grade/scan_groups.patch
GRADE_RTL_FILES = $(GRADE_SRC)/rtl/crux_ebc_pkg.sv $(filter-out $(GRADE_SRC)/rtl/crux_ebc_pkg.sv $(GRADE_SRC)/rtl/crux_ebc.sv,$(sort $(wildcard $(GRADE_SRC)/rtl/ebc_*.sv))) $(GRADE_SRC)/rtl/crux_ebc.sv
GRADE_LAYOUT_DIR := $(GRADE_DIR)/layout
GRADE_OUTLINE := $(LAYOUT_DIR)/12_final.def
GRADE_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(GRADE_DIR)/synth LAYOUT_DIR=$(GRADE_LAYOUT_DIR) \
  EQUIV_DIR=$(GRADE_DIR)/equivalence HANDOFF_DIR=$(GRADE_DIR)/handoff SDC_PREFIX=$(GRADE) \
  FUNC_SDC=constraints/$(GRADE)_func.sdc SHIFT_SDC=constraints/$(GRADE)_shift.sdc FLOW_SDC=constraints/$(GRADE)_flow.sdc \
  RTL_FILES="$(GRADE_RTL_FILES)" FLOW_GRADE=flow/$(GRADE).tcl GRADE_OUTLINE_DEF=$(GRADE_OUTLINE)

.PHONY: grade-source grade-synth grade-place grade grade-make
grade-source: $(GRADE_SRC)/patched.sum

$(GRADE_SRC)/inputs.sum: FORCE
	@$(call refresh_sum,$(GRADE_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),$(GRADE_PATCHES))

$(GRADE_SRC)/patched.sum: $(GRADE_SRC)/inputs.sum
	@rm -rf $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_SRC)/model $(GRADE_SRC)/tests
	@mkdir -p $(GRADE_SRC)/tests && cp -r rtl tb model $(GRADE_SRC)/ && cp -r tests/unit $(GRADE_SRC)/tests/
	@for patch in $(GRADE_PATCHES); do patch -s -d $(GRADE_SRC) -p1 -i $(CURDIR)/$$patch || exit 1; done
	@echo "grade: $(GRADE_PATCHES) applied in $(GRADE_SRC)"
	@cp $< $@

grade-synth: grade-source
	@$(GRADE_MAKE) synth

# The floorplan reads release 1.0's final DEF, so release 1.0 is routed first.
grade-place: grade-synth $(LAYOUT_DIR)/12_final.odb
	@$(GRADE_MAKE) place

grade: grade-synth $(LAYOUT_DIR)/12_final.odb
	@$(GRADE_MAKE) gds clock-report

# Any target of the flow in the grade's folders, as in make grade-make TARGET=port-timing
grade-make: grade-source
	@$(GRADE_MAKE) $(TARGET)

# Clock report, flush, checks and views of the grade's final database
.PHONY: grade-check-floorplan grade-reset-xcheck grade-rated-bench grade-own-period-bench grade-own-period-xcheck
.PHONY: grade-handoff grade-check-views
GRADE_UTILIZATION := 0.523

grade-check-floorplan: grade-source
	@$(GRADE_MAKE) check-floorplan CHECK_OUTLINE_DEF=$(GRADE_OUTLINE)

grade-reset-xcheck:
	SIM="$(SIM_RUN)" WORK=$(GRADE_DIR)/reset_xcheck_final sh scripts/reset_xcheck.sh $(GRADE_SRC)/rtl/crux_ebc_pkg.sv \
	  $(GRADE_LAYOUT_DIR)/12_final.v $(wildcard $(GRADE_DIR)/scan/models/*.v) sim/fakeram_256x64.v sim/fakeregfile_128x64.v

# The locked bench checks the ring's latency bounds only at the rated 1.176 ns, so the
# grade's RTL runs the probe bench and its final netlist the ring runs at that period.
GRADE_RATED_RUNS := +test=ring +test=ring_reset +test=core_reset
grade-rated-bench: grade-source
	SIM="$(SIM_RUN)" SRC=$(GRADE_SRC) DESIGN_JSON=grade/design.json WORK=$(GRADE_DIR)/probes sh scripts/bench_probes.sh
	SIM="$(SIM_RUN)" SRC=$(GRADE_SRC) WORK=$(GRADE_DIR)/bench_netlist PERIOD_NS=1.176 sh scripts/bench_netlist.sh \
	  $(GRADE_LAYOUT_DIR)/12_final.v $(GRADE_DIR)/scan/models $(GRADE_RATED_RUNS)

# The same checks at the grade's own period. grade/tb_1ghz.patch moves the latency check's
# rated period and the reset check's clk to 1.000 ns in a copy of the grade's sources, so
# the copy that sign-off reads stays as release 1.2 has it.
GRADE_OWN_DIR := $(GRADE_DIR)/own_period
GRADE_OWN_SRC := $(GRADE_OWN_DIR)/src
GRADE_OWN_PERIOD := 1.000

$(GRADE_OWN_SRC)/patched.sum: $(GRADE_SRC)/patched.sum grade/tb_1ghz.patch scripts/reset_xcheck.sh $(wildcard sim/*.v)
	@rm -rf $(GRADE_OWN_SRC)
	@mkdir -p $(GRADE_OWN_SRC)/scripts && cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb sim $(GRADE_OWN_SRC)/
	@cp scripts/reset_xcheck.sh $(GRADE_OWN_SRC)/scripts/
	@patch -s -d $(GRADE_OWN_SRC) -p1 -i $(CURDIR)/grade/tb_1ghz.patch
	@cp $< $@

# The probe script puts +period_ns=1.176 after the simulator command, and the first plusarg
# of a name wins, so the command carries the grade's period. Every run must log it, and the
# ring run must have held some frames to the latency bounds, on the RTL and on the netlist.
ring_bounded = n=$$(sed -n 's/^ring latency bounds checked on \([0-9]*\) frames$$/\1/p' $(1)); echo "$(1): $${n:-no} frames held to the bounds"; \
  [ "$${n:-0}" -gt 0 ] || { echo "grade-own-period-bench: FAIL, no frame of $(1) was held to the latency bounds"; exit 1; }
grade-own-period-bench: $(GRADE_OWN_SRC)/patched.sum
	SIM="$(SIM_RUN) +period_ns=$(GRADE_OWN_PERIOD)" SRC=$(GRADE_OWN_SRC) DESIGN_JSON=grade/design.json \
	  WORK=$(GRADE_OWN_DIR)/probes sh scripts/bench_probes.sh
	@if grep -L "clk $(GRADE_OWN_PERIOD) ns" $(GRADE_OWN_DIR)/probes/test_*.log | grep .; then \
	  echo "grade-own-period-bench: these runs were not at $(GRADE_OWN_PERIOD) ns"; exit 1; fi
	@$(call ring_bounded,$(GRADE_OWN_DIR)/probes/test_ring.log)
	SIM="$(SIM_RUN)" SRC=$(GRADE_OWN_SRC) WORK=$(GRADE_OWN_DIR)/bench_netlist PERIOD_NS=$(GRADE_OWN_PERIOD) sh scripts/bench_netlist.sh \
	  $(GRADE_LAYOUT_DIR)/12_final.v $(GRADE_DIR)/scan/models $(GRADE_RATED_RUNS)
	@$(call ring_bounded,$(GRADE_OWN_DIR)/bench_netlist/test_ring.log)

# The count must fail where the bounds do not apply: the patched bench's ring run at 1.176 ns.
.PHONY: grade-own-period-miss
grade-own-period-miss: $(GRADE_OWN_SRC)/patched.sum
	@SIM="$(SIM_RUN)" SRC=$(GRADE_OWN_SRC) WORK=$(GRADE_OWN_DIR)/miss PERIOD_NS=1.176 sh scripts/bench_netlist.sh \
	  $(GRADE_LAYOUT_DIR)/12_final.v $(GRADE_DIR)/scan/models +test=ring
	@if ( $(call ring_bounded,$(GRADE_OWN_DIR)/miss/test_ring.log) ); then \
	  echo "grade-own-period-miss: the count passed at 1.176 ns"; exit 1; fi

# The copy of the reset script finds the patched testbench beside it, so its inputs and its
# work folder are given as absolute paths.
grade-own-period-xcheck: $(GRADE_OWN_SRC)/patched.sum
	SIM="$(SIM_RUN)" WORK=$(CURDIR)/$(GRADE_OWN_DIR)/reset_xcheck sh $(GRADE_OWN_SRC)/scripts/reset_xcheck.sh
	SIM="$(SIM_RUN)" WORK=$(CURDIR)/$(GRADE_OWN_DIR)/reset_xcheck_final sh $(GRADE_OWN_SRC)/scripts/reset_xcheck.sh \
	  $(abspath $(GRADE_OWN_SRC)/rtl/crux_ebc_pkg.sv $(GRADE_LAYOUT_DIR)/12_final.v $(wildcard $(GRADE_DIR)/scan/models/*.v) \
	  sim/fakeram_256x64.v sim/fakeregfile_128x64.v)

# The grade's own flow runs in a sub-make whose LAYOUT_DIR is the grade's, which must not
# see the grade's sign-off rules as those of its own level.
ifneq ($(LAYOUT_DIR),$(GRADE_LAYOUT_DIR))
GRADE_CONFIG := signoff/$(GRADE).toml
$(GRADE_LAYOUT_DIR)/signoff.sum: grade $(ECO_LAYOUT_DIR)/final.odb FORCE
	@$(call refresh_signoff_sum,$(GRADE_CONFIG),$(GRADE),signoff/$(GRADE).limits.toml $(wildcard signoff/pending tb/pending) grade/design.json \
	  constraints/$(GRADE)_func.sdc constraints/$(GRADE)_shift.sdc $(GRADE_DIR)/synth/crux_ebc.v $(GRADE_LAYOUT_DIR)/12_final.def \
	  $(GRADE_LAYOUT_DIR)/$(DESIGN).gds $(GRADE_SRC)/patched.sum $(ECO_LAYOUT_DIR)/final.def $(wildcard sim/*.v),$(SIGNOFF_FLAGS))

signoff-levels: $(GRADE_LAYOUT_DIR)/signoff.done

$(eval $(call signoff_variant,$(GRADE_LAYOUT_DIR),$(GRADE_CONFIG),func,))
$(eval $(call signoff_variant,$(GRADE_LAYOUT_DIR),$(GRADE_CONFIG),shift,$(SHIFT_VARIANT)))

.PHONY: checks-$(GRADE) checks-run-$(GRADE)
checks-$(GRADE): $(GRADE_LAYOUT_DIR)/signoff.sum
	@rm -f $(GRADE_LAYOUT_DIR)/checks.status
	@$(MAKE) --no-print-directory checks-run-$(GRADE); echo $$? > $(GRADE_LAYOUT_DIR)/checks.status
checks-run-$(GRADE):
	WORK=$(GRADE_DIR)/scan $(MAKE) scan-shift SCAN_NETLIST=$(GRADE_LAYOUT_DIR)/12_final.v SCAN_CHAIN_LIST=$(GRADE_LAYOUT_DIR)/scan_chains.txt
	$(MAKE) grade-reset-xcheck
	$(MAKE) grade-rated-bench
	$(MAKE) grade-own-period-bench
	$(MAKE) grade-own-period-xcheck
	$(MAKE) grade-check-floorplan

$(GRADE_LAYOUT_DIR)/signoff.done: $(GRADE_LAYOUT_DIR)/signoff_func.done $(GRADE_LAYOUT_DIR)/signoff_shift.done checks-$(GRADE)
	@rm -f $@
	@$(call level_checks_passed,$(GRADE_LAYOUT_DIR),$(GRADE))
	python3 scripts/check_targets.py --netlist $(GRADE_LAYOUT_DIR)/12_final.v --def $(GRADE_LAYOUT_DIR)/1_floorplan.def \
	  --utilization $(GRADE_UTILIZATION) --outline-def $(GRADE_OUTLINE) --lef $(TECH_LEF) $(CELL_LEFS) \
	  --report build/signoff/$(GRADE)-func/report.json --report build/signoff/$(GRADE)-shift/report.json
	@$(call signoff_variants_done,$(GRADE_LAYOUT_DIR))
	@touch $@
endif

# Hand-off views of the grade. Its abstract must keep release 1.0's pins.
grade-handoff: grade
	@$(GRADE_MAKE) handoff

grade-check-views: grade-source
	@$(GRADE_MAKE) check-views VIEWS_REFERENCE=$(GRADE_OUTLINE)

# Worst setup slack at SS by path class on a routed database, as in
# make path-classes CLASS_DB=build/crux_ebc_1ghz/layout/12_final.odb CLASS_SDC=constraints/crux_ebc_1ghz_func.sdc
.PHONY: path-classes
path-classes:
	@REPORT_DB=$(CLASS_DB) REPORT_SDC=$(CLASS_SDC) REPORT_LABEL="$(notdir $(CLASS_DB)) $(notdir $(CLASS_SDC))" \
	  taskset -c $(LAYOUT_CPUS) $(LAYOUT_RUN) scripts/path_classes.tcl > build/path_classes.log 2>&1 \
	  || { tail -20 build/path_classes.log; exit 1; }
	@grep "^path classes" build/path_classes.log

# Release 1.3: the four-lane derivative, release 1.1's RTL with LANES = 4 and its own
# scan groups, a new implementation at 850 MHz in an outline sized from its own synthesis.
# Its patches follow release 1.1's in a copy in its own build folder: the scan groups, the
# lane count as the top's default (so that every simulation and sign-off run of the copy
# has four lanes) and the bench's scaling of two cases with the lane count.
FOUR := crux_ebc_4lane
FOUR_DIR := build/$(FOUR)
FOUR_SRC := $(FOUR_DIR)/src
FOUR_PATCHES := $(ECO_PATCHES) four_lane/scan_groups.patch four_lane/lanes.patch $(wildcard four_lane/tb.patch)
FOUR_RTL_FILES = $(FOUR_SRC)/rtl/crux_ebc_pkg.sv $(filter-out $(FOUR_SRC)/rtl/crux_ebc_pkg.sv $(FOUR_SRC)/rtl/crux_ebc.sv,$(sort $(wildcard $(FOUR_SRC)/rtl/ebc_*.sv))) $(FOUR_SRC)/rtl/crux_ebc.sv
FOUR_LAYOUT_DIR := $(FOUR_DIR)/layout
FOUR_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(FOUR_DIR)/synth LAYOUT_DIR=$(FOUR_LAYOUT_DIR) \
  EQUIV_DIR=$(FOUR_DIR)/equivalence HANDOFF_DIR=$(FOUR_DIR)/handoff SDC_PREFIX=$(FOUR) \
  FUNC_SDC=constraints/$(FOUR)_func.sdc SHIFT_SDC=constraints/$(FOUR)_shift.sdc FLOW_SDC=constraints/$(FOUR)_flow.sdc \
  RTL_FILES="$(FOUR_RTL_FILES)" FLOW_GRADE=flow/$(FOUR).tcl GRADE_OUTLINE_DEF= LANES=4 LAYOUT_CPUS=$(FOUR_LAYOUT_CPUS) \
  SPARE_CELLS=1
# The derivative's flow runs beside release 1.0's in make signoff, on other cores.
FOUR_LAYOUT_CPUS ?= 7-14

.PHONY: four-lane-source four-lane-synth four-lane-place four-lane four-lane-make
four-lane-source: $(FOUR_SRC)/patched.sum

$(FOUR_SRC)/inputs.sum: FORCE
	@$(call refresh_sum,$(FOUR_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),$(FOUR_PATCHES))

$(FOUR_SRC)/patched.sum: $(FOUR_SRC)/inputs.sum
	@rm -rf $(FOUR_SRC)/rtl $(FOUR_SRC)/tb $(FOUR_SRC)/model $(FOUR_SRC)/tests
	@mkdir -p $(FOUR_SRC)/tests && cp -r rtl tb model $(FOUR_SRC)/ && cp -r tests/unit $(FOUR_SRC)/tests/
	@for patch in $(FOUR_PATCHES); do patch -s -d $(FOUR_SRC) -p1 -i $(CURDIR)/$$patch || exit 1; done
	@echo "four-lane: $(FOUR_PATCHES) applied in $(FOUR_SRC)"
	@cp $< $@

four-lane-synth: four-lane-source
	@$(FOUR_MAKE) synth

four-lane-place: four-lane-synth
	@$(FOUR_MAKE) place

four-lane: four-lane-synth
	@$(FOUR_MAKE) gds clock-report

# Any target of the flow in the derivative's folders, as in make four-lane-make TARGET=port-timing
four-lane-make: four-lane-source
	@$(FOUR_MAKE) $(TARGET)

# Clock report, flush, checks and views of the derivative's final database
.PHONY: four-lane-check-floorplan four-lane-check-spares four-lane-check-spares-miss four-lane-reset-xcheck
.PHONY: four-lane-handoff four-lane-check-views
four-lane-check-floorplan: four-lane-source
	@$(FOUR_MAKE) check-floorplan

# Spare cells of the final DEF by island and kind, against the spare stage's list and the mix
FOUR_SPARE_CHECK = python3 scripts/check_spares.py --list $(FOUR_LAYOUT_DIR)/spare_cells.txt \
  --settings flow/$(FOUR).tcl --lef $(CELL_LEFS)
four-lane-check-spares:
	$(FOUR_SPARE_CHECK) --def $(FOUR_LAYOUT_DIR)/12_final.def

# The check must fail on a copy of the final DEF that lacks one spare.
SPARE_DROPPED := spare_r2c3_nand2_0
four-lane-check-spares-miss:
	@grep -v '^ *- $(SPARE_DROPPED) ' $(FOUR_LAYOUT_DIR)/12_final.def > $(FOUR_DIR)/spares_miss.def
	@if $(FOUR_SPARE_CHECK) --def $(FOUR_DIR)/spares_miss.def > $(FOUR_DIR)/spares_miss.log; then \
	  echo "four-lane-check-spares-miss: the check passed without $(SPARE_DROPPED)"; exit 1; fi
	@grep "$(SPARE_DROPPED)\|FAIL" $(FOUR_DIR)/spares_miss.log
	@rm -f $(FOUR_DIR)/spares_miss.def

four-lane-reset-xcheck:
	SIM="$(SIM_RUN)" WORK=$(FOUR_DIR)/reset_xcheck_final sh scripts/reset_xcheck.sh $(FOUR_SRC)/rtl/crux_ebc_pkg.sv \
	  $(FOUR_LAYOUT_DIR)/12_final.v $(wildcard $(FOUR_DIR)/scan/models/*.v) sim/fakeram_256x64.v sim/fakeregfile_128x64.v

# The derivative's probe build, and its hand-made mutants, each of which must fail the bench
.PHONY: four-lane-bench-probes four-lane-mutant-check
four-lane-bench-probes: four-lane-source
	SIM="$(SIM_RUN)" SRC=$(FOUR_SRC) DESIGN_JSON=four_lane/design.json WORK=$(FOUR_DIR)/probes sh scripts/bench_probes.sh

four-lane-mutant-check: four-lane-source
	@status=0; for mutant in $(sort $(wildcard four_lane/mutants/*.patch)); do \
	  SIM="$(SIM_RUN)" SRC=$(FOUR_SRC) MUTANT=$$mutant DESIGN_JSON=four_lane/design.json \
	    WORK=$(FOUR_DIR)/mutant_$$(basename $$mutant .patch) sh scripts/mutant_check.sh || status=1; \
	done; exit $$status

# The derivative's own flow runs in a sub-make whose LAYOUT_DIR is the derivative's.
ifneq ($(LAYOUT_DIR),$(FOUR_LAYOUT_DIR))
FOUR_CONFIG := signoff/$(FOUR).toml
$(FOUR_LAYOUT_DIR)/signoff.sum: four-lane FORCE
	@$(call refresh_signoff_sum,$(FOUR_CONFIG),$(FOUR),signoff/$(FOUR).limits.toml $(wildcard signoff/pending tb/pending) four_lane/design.json \
	  constraints/$(FOUR)_func.sdc constraints/$(FOUR)_shift.sdc $(FOUR_DIR)/synth/crux_ebc.v $(FOUR_LAYOUT_DIR)/12_final.def \
	  $(FOUR_LAYOUT_DIR)/$(DESIGN).gds $(FOUR_SRC)/patched.sum $(wildcard sim/*.v),$(SIGNOFF_FLAGS))

signoff-levels: $(FOUR_LAYOUT_DIR)/signoff.done

$(eval $(call signoff_variant,$(FOUR_LAYOUT_DIR),$(FOUR_CONFIG),func,))
$(eval $(call signoff_variant,$(FOUR_LAYOUT_DIR),$(FOUR_CONFIG),shift,$(SHIFT_VARIANT)))

.PHONY: checks-$(FOUR) checks-run-$(FOUR)
checks-$(FOUR): $(FOUR_LAYOUT_DIR)/signoff.sum
	@rm -f $(FOUR_LAYOUT_DIR)/checks.status
	@$(MAKE) --no-print-directory checks-run-$(FOUR); echo $$? > $(FOUR_LAYOUT_DIR)/checks.status
checks-run-$(FOUR):
	WORK=$(FOUR_DIR)/scan $(MAKE) scan-shift SCAN_NETLIST=$(FOUR_LAYOUT_DIR)/12_final.v SCAN_CHAIN_LIST=$(FOUR_LAYOUT_DIR)/scan_chains.txt
	$(MAKE) four-lane-reset-xcheck
	$(MAKE) four-lane-bench-probes
	$(MAKE) four-lane-mutant-check
	$(MAKE) four-lane-check-floorplan
	$(MAKE) four-lane-check-spares

$(FOUR_LAYOUT_DIR)/signoff.done: $(FOUR_LAYOUT_DIR)/signoff_func.done $(FOUR_LAYOUT_DIR)/signoff_shift.done checks-$(FOUR)
	@rm -f $@
	@$(call level_checks_passed,$(FOUR_LAYOUT_DIR),$(FOUR))
	python3 scripts/check_targets.py --netlist $(FOUR_LAYOUT_DIR)/12_final.v --def $(FOUR_LAYOUT_DIR)/1_floorplan.def \
	  --ratio 1.6 --lanes 4 --lef $(TECH_LEF) $(CELL_LEFS) \
	  --report build/signoff/$(FOUR)-func/report.json --report build/signoff/$(FOUR)-shift/report.json
	@$(call signoff_variants_done,$(FOUR_LAYOUT_DIR))
	@touch $@
endif

# Hand-off views of the derivative, with its abstract's pins held to its own final DEF.
four-lane-handoff: four-lane
	@$(FOUR_MAKE) handoff

four-lane-check-views: four-lane-source
	@$(FOUR_MAKE) check-views VIEWS_REFERENCE=$(FOUR_LAYOUT_DIR)/12_final.def

# Hand-off views and view check of every level, one level at a time, as make signoff runs
# them beside the sign-off runs. A level whose views fail does not stop the next level's:
# each records its status, and signoff-views fails at the end if any failed.
VIEWS_STATUS := build/views_status
define level_views
.PHONY: views-$(1)
views-$(1): $(5) $(if $(4),| views-$(4))
	@mkdir -p $(VIEWS_STATUS) && rm -f $(VIEWS_STATUS)/$(1)
	@$(MAKE) --no-print-directory $(2) && $(MAKE) --no-print-directory $(3); echo $$$$? > $(VIEWS_STATUS)/$(1)
	@echo "views of $(1): $$$$(cat $(VIEWS_STATUS)/$(1) | sed 's/^0$$$$/PASS/; s/^[1-9].*/FAIL/')"
endef
$(eval $(call level_views,release-1.0,handoff,check-views,,$(FINAL_GDS) $(CLOCK_REPORT)))
$(eval $(call level_views,release-1.1,eco-handoff,eco-check-views,release-1.0,$(ECO_GDS) $(ECO_CLOCK_REPORT)))
$(eval $(call level_views,release-1.2,grade-handoff,grade-check-views,release-1.1,grade))
$(eval $(call level_views,release-1.3,four-lane-handoff,four-lane-check-views,release-1.2,four-lane))

signoff-views: views-release-1.0 views-release-1.1 views-release-1.2 views-release-1.3
	@for level in release-1.0 release-1.1 release-1.2 release-1.3; do \
	  test "$$(cat $(VIEWS_STATUS)/$$level 2>/dev/null)" = 0 || { echo "views of $$level failed"; exit 1; }; \
	done

# In make signoff the levels' pairs of sign-off runs follow one another, release 1.0's
# first and the derivative's, the longest, last, when the flows and views are done.
ifeq ($(SIGNOFF_CHAIN)$(LAYOUT_DIR),1build/layout)
signoff_pair = $(1)/signoff_func.done $(1)/signoff_shift.done
$(call signoff_pair,$(ECO_LAYOUT_DIR)): | $(call signoff_pair,$(LAYOUT_DIR))
$(call signoff_pair,$(GRADE_LAYOUT_DIR)): | $(call signoff_pair,$(ECO_LAYOUT_DIR))
$(call signoff_pair,$(FOUR_LAYOUT_DIR)): | $(call signoff_pair,$(GRADE_LAYOUT_DIR))
endif

# Release 1.4: a metal-only ECO on the four-lane derivative's routed base, level
# crux_ebc_4lane_eco1. Its patches, stages and checks are in metal_eco/.
METAL := crux_ebc_4lane_eco1
METAL_DIR := build/$(METAL)
METAL_SRC := $(METAL_DIR)/src
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_LAYOUT_DIR := $(METAL_DIR)/layout
export METAL_LAYOUT_DIR

include metal_eco/source.mk
include metal_eco/bench.mk
include metal_eco/layout.mk

# Release 1.3's own build of what release 1.4 must leave as it was: the three-lane levels'
# final DEFs and the derivative's floorplan. The derivative's final DEF must differ, since
# it now holds the spare cells.
.PHONY: release-compare
RELEASE_COMPARE_COMMIT ?= 0b85588
RELEASE_COMPARE_FILES := $(LAYOUT_DIR)/12_final.def $(ECO_LAYOUT_DIR)/final.def $(GRADE_LAYOUT_DIR)/12_final.def \
  $(FOUR_LAYOUT_DIR)/1_floorplan.def $(FOUR_LAYOUT_DIR)/2_grid.def --differ $(FOUR_LAYOUT_DIR)/12_final.def
release-compare: gds eco grade four-lane
	sh scripts/compare_release.sh $(RELEASE_COMPARE_COMMIT) build/release_compare "gds eco grade four-lane" $(RELEASE_COMPARE_FILES)
