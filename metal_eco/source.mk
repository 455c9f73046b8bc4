# Metal-only ECO of the four-lane derivative: sources, reference synthesis, logic stage

# Patched sources
# The derivative's patched copy with the ECO's own patches on top, redone only when the
# content of the derivative's copy or of a patch changes.
METAL_PATCHES := $(wildcard metal_eco/rtl.patch metal_eco/tb.patch)
METAL_RTL_FILES = $(METAL_SRC)/rtl/crux_ebc_pkg.sv $(filter-out $(METAL_SRC)/rtl/crux_ebc_pkg.sv $(METAL_SRC)/rtl/crux_ebc.sv,$(sort $(wildcard $(METAL_SRC)/rtl/ebc_*.sv))) $(METAL_SRC)/rtl/crux_ebc.sv

.PHONY: metal-eco-source metal-eco-synth metal-eco-logic metal-eco-equivalence metal-eco-equivalence-miss
metal-eco-source: $(METAL_SRC)/patched.sum

$(METAL_SRC)/inputs.sum: $(FOUR_SRC)/patched.sum FORCE
	@$(call refresh_sum,$(FOUR_SRC)/patched.sum $(METAL_PATCHES),$(METAL_PATCHES))

$(METAL_SRC)/patched.sum: $(METAL_SRC)/inputs.sum
	@rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/model $(METAL_SRC)/tests
	@cp -r $(FOUR_SRC)/rtl $(FOUR_SRC)/tb $(FOUR_SRC)/model $(FOUR_SRC)/tests $(METAL_SRC)/
	@for patch in $(METAL_PATCHES); do patch -s -d $(METAL_SRC) -p1 -i $(CURDIR)/$$patch || exit 1; done
	@echo "metal eco: $(METAL_PATCHES) applied in $(METAL_SRC)"
	@cp $< $@

# Synthesis of the patched RTL with the derivative's settings: the reference of the ECO's
# equivalence, and the intended logic
metal-eco-synth: metal-eco-source
	@$(FOUR_MAKE) synth SYNTH_DIR=$(METAL_SYNTH_DIR) RTL_FILES="$(METAL_RTL_FILES)"

# The base's final database, netlist, DEF and GDS come from the derivative's own flow,
# which runs in a sub-make of its own.
ifneq ($(LAYOUT_DIR),$(FOUR_LAYOUT_DIR))
$(addprefix $(FOUR_LAYOUT_DIR)/,12_final.odb 12_final.def 12_final.v $(DESIGN).gds): four-lane ;
endif

# Logic stage on the derivative's final database
# Spare gates take the new logic. The stage adds, removes, moves and resizes no cell, and
# writes the nets whose connections changed, which the routing stage routes.
METAL_LOGIC_THREADS := 4
METAL_LOGIC_CPUS ?= 0-3
METAL_LOGIC_ENV = LAYOUT_DIR=$(FOUR_LAYOUT_DIR) FLOW_GRADE=flow/$(FOUR).tcl FLOW_SDC=constraints/$(FOUR)_flow.sdc \
  FUNC_SDC=constraints/$(FOUR)_func.sdc SHIFT_SDC=constraints/$(FOUR)_shift.sdc
METAL_ROLES := $(METAL_DIR)/logic_work/roles.tcl
METAL_LOGIC_INPUTS := $(FOUR_LAYOUT_DIR)/12_final.odb $(METAL_ROLES) metal_eco/logic.tcl flow/settings.tcl \
  flow/$(FOUR).tcl constraints/$(FOUR)_flow.sdc constraints/$(FOUR)_func.sdc constraints/$(FOUR)_shift.sdc

metal-eco-logic: $(METAL_LAYOUT_DIR)/1_logic.odb

# The nets that the gates take, found in the base's final netlist by name and function
$(METAL_ROLES): $(FOUR_LAYOUT_DIR)/12_final.v metal_eco/map_nets.py
	@mkdir -p $(@D)
	@python3 metal_eco/map_nets.py --netlist $< --libs $(CELL_LIBS) --output $@ > $(@D)/map_nets.log 2>&1 \
	  || { tail -5 $(@D)/map_nets.log; rm -f $@; exit 1; }
	@echo "metal eco: $$(grep -c '^map nets: ' $(@D)/map_nets.log) nets found, see $(@D)/map_nets.log"

$(METAL_LAYOUT_DIR)/1_logic.sum: $(FOUR_LAYOUT_DIR)/12_final.odb $(METAL_ROLES) FORCE
	@$(call refresh_sum,$(METAL_LOGIC_INPUTS),$(METAL_LOGIC_THREADS) $(CELL_LIBS) $(FAST_CELL_LIBS) $(MACRO_LIBS) $(PLATFORM_DIR))

$(METAL_LAYOUT_DIR)/1_logic.def $(METAL_LAYOUT_DIR)/1_logic.v $(METAL_LAYOUT_DIR)/changed_nets.txt: $(METAL_LAYOUT_DIR)/1_logic.odb ;

$(METAL_LAYOUT_DIR)/1_logic.odb: private THREADS := $(METAL_LOGIC_THREADS)
$(METAL_LAYOUT_DIR)/1_logic.odb: $(METAL_LAYOUT_DIR)/1_logic.sum
	$(call timed,metal eco,logic,METAL_ROLES=$(METAL_ROLES) $(METAL_LOGIC_ENV) taskset -c $(METAL_LOGIC_CPUS) $(LAYOUT_RUN) metal_eco/logic.tcl,$(METAL_LAYOUT_DIR)/logic.log)
	@grep "^metal eco logic" $(METAL_LAYOUT_DIR)/logic.log

# Connections of the logic stage's netlist against the base's: the same cells and masters,
# and the changed-net list exactly the nets whose pins differ. The check must fail on a
# list that lacks one net.
METAL_NETS_CHECK = python3 metal_eco/logic_nets.py --base $(FOUR_LAYOUT_DIR)/12_final.v --logic $(METAL_LAYOUT_DIR)/1_logic.v
.PHONY: metal-eco-logic-check metal-eco-logic-check-miss
metal-eco-logic-check: $(METAL_LAYOUT_DIR)/1_logic.odb
	@$(METAL_NETS_CHECK) --changed $(METAL_LAYOUT_DIR)/changed_nets.txt

metal-eco-logic-check-miss: $(METAL_LAYOUT_DIR)/1_logic.odb
	@sed 1d $(METAL_LAYOUT_DIR)/changed_nets.txt > $(METAL_DIR)/logic_work/changed_miss.txt
	@if $(METAL_NETS_CHECK) --changed $(METAL_DIR)/logic_work/changed_miss.txt > $(METAL_DIR)/logic_work/changed_miss.log; then \
	  echo "metal-eco-logic-check-miss: the check passed with a net left out"; exit 1; fi
	@grep "FAIL" $(METAL_DIR)/logic_work/changed_miss.log

# Worst paths into the changed read registers before and after the logic stage, with wires
# estimated from placement
METAL_LOGIC_PATHS := $(METAL_LAYOUT_DIR)/logic_paths.txt
.PHONY: metal-eco-logic-paths
metal-eco-logic-paths: private THREADS := $(METAL_LOGIC_THREADS)
metal-eco-logic-paths: $(METAL_LAYOUT_DIR)/1_logic.odb
	@rm -f $(METAL_LOGIC_PATHS)
	@for source in base:$(FOUR_LAYOUT_DIR)/12_final.odb logic:$(METAL_LAYOUT_DIR)/1_logic.odb; do \
	  REPORT_LABEL=$${source%%:*} REPORT_DB=$${source#*:} REPORT_FILE=$(METAL_LOGIC_PATHS) $(METAL_LOGIC_ENV) \
	    taskset -c $(METAL_LOGIC_CPUS) $(LAYOUT_RUN) metal_eco/logic_paths.tcl > $(METAL_LAYOUT_DIR)/logic_paths_$${source%%:*}.log 2>&1 \
	    || { tail -20 $(METAL_LAYOUT_DIR)/logic_paths_$${source%%:*}.log; exit 1; }; \
	done
	@cat $(METAL_LOGIC_PATHS)

# Equivalence of a netlist with the patched RTL, scan held off and the scan outputs
# removed, as for the flow's netlists
# $(1) netlist, $(2) work folder, $(3) further job options (inputs held, the reset)
METAL_EQUIV_DIR := $(METAL_DIR)/equivalence
define metal_equivalence
	@rm -rf $(2) && mkdir -p $(2)/source
	$(call EQUIV_REFERENCE,$(DESIGN),LANES=4,$(2)/source/reference.v,$(METAL_RTL_FILES)) > $(2)/reference.log 2>&1
	python3 $(EQUIV_JOB) --work $(2)/run --netlist $(1) --reference $(2)/source/reference.v \
	  --hints $(METAL_SYNTH_DIR)/stages --libs $(realpath $(CELL_LIBS) $(MACRO_LIBS)) --clocks $(EQUIV_CLOCKS) \
	  --budget $(EQUIV_BUDGET_S) --threads $(METAL_LOGIC_THREADS) $(if $(3),$(3),--hold scan_en=0)
endef

metal-eco-equivalence: metal-eco-synth $(METAL_LAYOUT_DIR)/1_logic.v
	$(call metal_equivalence,$(METAL_LAYOUT_DIR)/1_logic.v,$(METAL_EQUIV_DIR)/logic)
	cd $$(realpath $(METAL_EQUIV_DIR)/logic/run) && taskset -c $(METAL_LOGIC_CPUS) $(EQUIV_RUN) job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; echo "metal-eco-equivalence: exit $$status"; exit $$status

# The same proof on the base's final netlist must end as not equivalent (exit 1, not an
# undecided 2), since its ID and STATUS bits differ. Without a reset the search found no
# relation between the registers and ended undecided, so this job names both resets, held
# for the first 8 ticks, and holds test_mode at 0 as well: with test_mode free the
# functional clocks pass through the scan clock muxes, and the reset sets no register by
# the checker's own count (tools/README.rst).
METAL_MISS_OPTIONS := --hold scan_en=0 test_mode=0 --reset rst_n=0 ring_rst_n=0 --reset-cycles 8
metal-eco-equivalence-miss: metal-eco-synth
	$(call metal_equivalence,$(FOUR_LAYOUT_DIR)/12_final.v,$(METAL_EQUIV_DIR)/miss,$(METAL_MISS_OPTIONS))
	@cd $$(realpath $(METAL_EQUIV_DIR)/miss/run) && taskset -c $(METAL_LOGIC_CPUS) $(EQUIV_RUN) job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; \
	  if [ $$status -ne 1 ]; then echo "metal-eco-equivalence-miss: FAIL, exit $$status where 1 (not equivalent) was expected"; exit 1; fi; \
	  echo "metal-eco-equivalence-miss: PASS, the base's netlist is not equivalent (exit 1)"
