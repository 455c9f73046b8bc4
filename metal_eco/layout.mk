# Metal-only ECO of the four-lane derivative: routing, splice, final database, GDS and sign-off

# The ECO's layout stages run on a thread count and core set of their own in every build,
# the release run's included, because the router's result depends on the thread count.
METAL_THREADS := 4
METAL_CPUS ?= 0-3
METAL_BASE_DIR := $(FOUR_LAYOUT_DIR)
METAL_CHANGED := $(METAL_LAYOUT_DIR)/changed_nets.txt
METAL_GDS := $(METAL_LAYOUT_DIR)/$(DESIGN).gds
METAL_CLOCK_REPORT := $(METAL_LAYOUT_DIR)/clock_report.txt
METAL_WORDS = $(METAL_THREADS) $(CELL_LIBS) $(FAST_CELL_LIBS) $(MACRO_LIBS) $(PLATFORM_DIR)

# Settings and constraints of the derivative. The base's folder gives the scan chain list.
METAL_STAGE_ENV = LAYOUT_DIR=$(METAL_BASE_DIR) FLOW_GRADE=flow/$(FOUR).tcl FLOW_SDC=constraints/$(FOUR)_flow.sdc \
  FUNC_SDC=constraints/$(FOUR)_func.sdc SHIFT_SDC=constraints/$(FOUR)_shift.sdc
METAL_LAYOUT_SETTINGS := flow/settings.tcl flow/$(FOUR).tcl constraints/$(FOUR)_flow.sdc

# Stages after the logic stage, each run again only when the content of its inputs changes
# $(1) stage, $(2) its output, $(3) prerequisite, $(4) other summed inputs, $(5) command
define metal_stage
$(METAL_LAYOUT_DIR)/$(1).sum: $(3) FORCE
	@$$(call refresh_sum,$(3) $(4),$(METAL_WORDS))

$(METAL_LAYOUT_DIR)/$(2): private THREADS := $(METAL_THREADS)
$(METAL_LAYOUT_DIR)/$(2): $(METAL_LAYOUT_DIR)/$(1).sum
	$$(call timed,metal eco,$(1),$(5),$(METAL_LAYOUT_DIR)/$(1).log)
endef

$(eval $(call metal_stage,2_route,2_route.def,$(METAL_LAYOUT_DIR)/1_logic.odb, \
  $(METAL_LAYOUT_DIR)/1_logic.def $(METAL_CHANGED) metal_eco/route.tcl $(METAL_LAYOUT_SETTINGS), \
  $(METAL_STAGE_ENV) taskset -c $(METAL_CPUS) $$(LAYOUT_RUN) metal_eco/route.tcl))
$(eval $(call metal_stage,3_splice,3_splice.def,$(METAL_LAYOUT_DIR)/2_route.def, \
  $(METAL_LAYOUT_DIR)/1_logic.def $(METAL_CHANGED) metal_eco/splice_nets.py metal_eco/def_nets.py, \
  python3 metal_eco/splice_nets.py --patched $(METAL_LAYOUT_DIR)/1_logic.def --routed $(METAL_LAYOUT_DIR)/2_route.def \
    --nets $(METAL_CHANGED) --output $(METAL_LAYOUT_DIR)/3_splice.def))
$(eval $(call metal_stage,final,final.odb,$(METAL_LAYOUT_DIR)/3_splice.def, \
  $(METAL_CHANGED) metal_eco/final.tcl $(METAL_LAYOUT_SETTINGS), \
  $(METAL_STAGE_ENV) taskset -c $(METAL_CPUS) $$(LAYOUT_RUN) metal_eco/final.tcl))

# GDS and clock report, as the derivative's
$(METAL_LAYOUT_DIR)/gds.sum: $(METAL_LAYOUT_DIR)/final.odb FORCE
	@$(call refresh_sum,$(METAL_LAYOUT_DIR)/final.def flow/stream_gds.py $(CELL_GDS) $(LAYER_MAP),$(TECH_LEF) $(CELL_LEFS))

$(METAL_GDS): $(METAL_LAYOUT_DIR)/gds.sum
	$(call timed,metal eco,gds,$(KLAYOUT) -zz -rd def_file=$(METAL_LAYOUT_DIR)/final.def -rd gds_file=$@ \
	  -rd lyt=$(LAYER_MAP) -rd lefs="$(TECH_LEF) $(CELL_LEFS)" -rd cells="$(CELL_GDS)" -r flow/stream_gds.py,$(METAL_LAYOUT_DIR)/gds.log)

$(METAL_CLOCK_REPORT): private THREADS := $(METAL_THREADS)
$(METAL_CLOCK_REPORT): $(METAL_LAYOUT_DIR)/final.odb scripts/flow_clock_report.tcl
	@REPORT_DB=$< REPORT_FILE=$@ REPORT_EXTRACT=1 $(METAL_STAGE_ENV) taskset -c $(METAL_CPUS) $(LAYOUT_RUN) \
	  scripts/flow_clock_report.tcl > $(METAL_LAYOUT_DIR)/clock_report.log 2>&1 \
	  || (rm -f $@; tail -20 $(METAL_LAYOUT_DIR)/clock_report.log; exit 1)
	@grep "^clock report" $(METAL_LAYOUT_DIR)/clock_report.log

.PHONY: metal-eco metal-eco-clock-report metal-eco-compare-wires metal-eco-gds-diff metal-eco-gds-diff-miss metal-eco-paths
metal-eco: $(METAL_GDS) $(METAL_CLOCK_REPORT)
metal-eco-clock-report: $(METAL_CLOCK_REPORT)

# Wires of every net against the base: the clock nets' from end to end, and every other
# net's but those that the ECO reconnected
metal-eco-compare-wires: $(METAL_LAYOUT_DIR)/final.odb
	@python3 metal_eco/compare_wires.py --base $(METAL_BASE_DIR)/12_final.def --eco $(METAL_LAYOUT_DIR)/final.def \
	  --changed $(METAL_CHANGED) --lef $(CELL_LEFS) > $(METAL_LAYOUT_DIR)/compare_wires.txt; \
	  status=$$?; cat $(METAL_LAYOUT_DIR)/compare_wires.txt; exit $$status

# GDS layers whose shapes differ from the base's: the masks that the ECO changes. Only metal
# and via layers may differ.
METAL_GDS_DIFF := $(METAL_DIR)/gds_diff
METAL_GDS_DIFF_RUN = python3 scripts/gds_layer_diff.py --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --lyt $(LAYER_MAP)
metal-eco-gds-diff: $(METAL_GDS)
	@mkdir -p $(METAL_GDS_DIFF)
	@$(METAL_GDS_DIFF_RUN) $(METAL_BASE_DIR)/$(DESIGN).gds $(METAL_GDS) > $(METAL_GDS_DIFF)/layers.txt; \
	  status=$$?; cat $(METAL_GDS_DIFF)/layers.txt; exit $$status

# The comparison must fail on a copy of the base's GDS with one gate shape added.
metal-eco-gds-diff-miss:
	@mkdir -p $(METAL_GDS_DIFF)
	@python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.top_cell().shapes(layout.layer(7, 0)).insert(db.DBox(20.0, 20.0, 20.5, 20.1)); layout.write(sys.argv[2])' \
	  $(METAL_BASE_DIR)/$(DESIGN).gds $(METAL_GDS_DIFF)/miss.gds
	@if $(METAL_GDS_DIFF_RUN) $(METAL_BASE_DIR)/$(DESIGN).gds $(METAL_GDS_DIFF)/miss.gds > $(METAL_GDS_DIFF)/miss.txt; then \
	  echo "metal-eco-gds-diff-miss: the comparison passed with a shape added on 7/0"; exit 1; fi
	@grep "other layers that differ: .*(7/0)" $(METAL_GDS_DIFF)/miss.txt
	@rm -f $(METAL_GDS_DIFF)/miss.gds

# Worst setup at SS and hold at FF of the new path classes, on the base's final database and
# the ECO's, in functional mode
METAL_PATHS := $(METAL_LAYOUT_DIR)/paths.txt
metal-eco-paths: private THREADS := $(METAL_THREADS)
metal-eco-paths: $(METAL_LAYOUT_DIR)/final.odb
	@rm -f $(METAL_PATHS)
	@for source in base:$(METAL_BASE_DIR)/12_final.odb eco:$(METAL_LAYOUT_DIR)/final.odb; do \
	  REPORT_LABEL=$${source%%:*} REPORT_DB=$${source#*:} REPORT_FILE=$(METAL_PATHS) REPORT_NETS=$(METAL_CHANGED) \
	    $(METAL_STAGE_ENV) taskset -c $(METAL_CPUS) $(LAYOUT_RUN) metal_eco/paths.tcl > $(METAL_LAYOUT_DIR)/paths_$${source%%:*}.log 2>&1 \
	    || { tail -20 $(METAL_LAYOUT_DIR)/paths_$${source%%:*}.log; exit 1; }; \
	done
	@cat $(METAL_PATHS)

# Sign-off of the ECO level, with the flush, reset check and targets on its own final netlist,
# and its wires and masks against the base
METAL_CONFIG := signoff/$(METAL).toml
$(METAL_LAYOUT_DIR)/signoff.sum: $(METAL_GDS) $(METAL_CLOCK_REPORT) metal-eco-synth FORCE
	@$(call refresh_signoff_sum,$(METAL_CONFIG),$(METAL),signoff/$(METAL).limits.toml $(wildcard signoff/pending tb/pending) \
	  metal_eco/design.json constraints/$(FOUR)_func.sdc constraints/$(FOUR)_shift.sdc $(METAL_SYNTH_DIR)/crux_ebc.v \
	  $(METAL_BASE_DIR)/12_final.def $(METAL_LAYOUT_DIR)/final.def $(METAL_GDS) $(METAL_SRC)/patched.sum $(wildcard sim/*.v),$(SIGNOFF_FLAGS))

signoff-levels: $(METAL_LAYOUT_DIR)/signoff.done

$(eval $(call signoff_variant,$(METAL_LAYOUT_DIR),$(METAL_CONFIG),func,))
$(eval $(call signoff_variant,$(METAL_LAYOUT_DIR),$(METAL_CONFIG),shift,$(SHIFT_VARIANT)))

.PHONY: checks-$(METAL) checks-run-$(METAL)
checks-$(METAL): $(METAL_LAYOUT_DIR)/signoff.sum
	@rm -f $(METAL_LAYOUT_DIR)/checks.status
	@$(MAKE) --no-print-directory checks-run-$(METAL); echo $$? > $(METAL_LAYOUT_DIR)/checks.status
checks-run-$(METAL):
	WORK=$(METAL_DIR)/scan $(MAKE) scan-shift SCAN_NETLIST=$(METAL_LAYOUT_DIR)/final.v SCAN_CHAIN_LIST=$(METAL_BASE_DIR)/scan_chains.txt
	$(MAKE) metal-eco-reset-xcheck
	$(MAKE) metal-eco-reset-xcheck-miss
	$(MAKE) metal-eco-bench-probes
	$(MAKE) metal-eco-mutant-check
	$(MAKE) metal-eco-bench-miss
	$(MAKE) metal-eco-check-spares
	$(MAKE) metal-eco-logic-check
	$(MAKE) metal-eco-compare-wires
	$(MAKE) metal-eco-gds-diff
	$(MAKE) metal-eco-gds-diff-miss

$(METAL_LAYOUT_DIR)/signoff.done: $(METAL_LAYOUT_DIR)/signoff_func.done $(METAL_LAYOUT_DIR)/signoff_shift.done checks-$(METAL)
	@rm -f $@
	@$(call level_checks_passed,$(METAL_LAYOUT_DIR),$(METAL))
	python3 scripts/check_targets.py --netlist $(METAL_LAYOUT_DIR)/final.v --def $(METAL_BASE_DIR)/1_floorplan.def \
	  --ratio 1.6 --lanes 4 --lef $(TECH_LEF) $(CELL_LEFS) \
	  --report build/signoff/$(METAL)-func/report.json --report build/signoff/$(METAL)-shift/report.json
	@$(call signoff_variants_done,$(METAL_LAYOUT_DIR))
	@touch $@

# Spares of the ECO's final DEF: the ones the ECO took count as used, every other one must
# still sit on its ties.
.PHONY: metal-eco-check-spares
metal-eco-check-spares:
	$(FOUR_SPARE_CHECK) --def $(METAL_LAYOUT_DIR)/final.def --eco

# Four-state reset check of the patched RTL and of the ECO's final netlist, with the cell
# models of its flush. metal_eco/xcheck.patch adds idle to what must be known after reset,
# in a copy of the check, which finds the patched bench beside it.
METAL_XCHECK_DIR := $(METAL_DIR)/xcheck
METAL_XCHECK_SRC := $(METAL_XCHECK_DIR)/src
METAL_XCHECK_MODELS = $(abspath $(METAL_SRC)/rtl/crux_ebc_pkg.sv $(METAL_LAYOUT_DIR)/final.v \
  $(wildcard $(METAL_DIR)/scan/models/*.v) sim/fakeram_256x64.v sim/fakeregfile_128x64.v)
METAL_XCHECK_RTL = $(abspath $(METAL_RTL_FILES) $(wildcard sim/*.v))

$(METAL_XCHECK_SRC)/patched.sum: metal_eco/xcheck.patch tb/reset_xcheck_tb.sv scripts/reset_xcheck.sh
	@rm -rf $(METAL_XCHECK_SRC) && mkdir -p $(METAL_XCHECK_SRC)/scripts $(METAL_XCHECK_SRC)/tb
	@cp scripts/reset_xcheck.sh $(METAL_XCHECK_SRC)/scripts/ && cp tb/reset_xcheck_tb.sv $(METAL_XCHECK_SRC)/tb/
	@patch -s -d $(METAL_XCHECK_SRC) -p1 -i $(CURDIR)/metal_eco/xcheck.patch
	@sha256sum $^ > $@

.PHONY: metal-eco-reset-xcheck metal-eco-reset-xcheck-miss
metal-eco-reset-xcheck: $(METAL_XCHECK_SRC)/patched.sum metal-eco-source
	SIM="$(SIM_RUN)" WORK=$(CURDIR)/$(METAL_XCHECK_DIR)/rtl sh $(METAL_XCHECK_SRC)/scripts/reset_xcheck.sh $(METAL_XCHECK_RTL)
	SIM="$(SIM_RUN) -D IDLE_FROM_NETLIST" WORK=$(CURDIR)/$(METAL_XCHECK_DIR)/final \
	  sh $(METAL_XCHECK_SRC)/scripts/reset_xcheck.sh $(METAL_XCHECK_MODELS)

# The idle check must fail where the signal it watches is unknown after reset.
metal-eco-reset-xcheck-miss: $(METAL_XCHECK_SRC)/patched.sum metal-eco-source
	@if SIM="$(SIM_RUN) -D IDLE_MISS" WORK=$(CURDIR)/$(METAL_XCHECK_DIR)/miss \
	  sh $(METAL_XCHECK_SRC)/scripts/reset_xcheck.sh $(METAL_XCHECK_RTL); then \
	  echo "metal-eco-reset-xcheck-miss: the check passed on an unknown idle"; exit 1; fi
	@grep -m 1 "XCHECK FAIL at .*idle" $(METAL_XCHECK_DIR)/miss/reset_xcheck.log

# Hand-off views of the ECO, whose abstract must keep the base's pins
.PHONY: metal-eco-handoff metal-eco-check-views metal-eco-views
metal-eco-handoff: $(METAL_GDS)
	@$(FOUR_MAKE) handoff HANDOFF_DIR=$(METAL_DIR)/handoff HANDOFF_SOURCE=$(METAL_LAYOUT_DIR)/final \
	  HANDOFF_GDS=$(METAL_GDS)

metal-eco-check-views: four-lane-source
	@$(FOUR_MAKE) check-views HANDOFF_DIR=$(METAL_DIR)/handoff VIEWS_REFERENCE=$(METAL_BASE_DIR)/12_final.def

$(eval $(call level_views,release-1.4-eco,metal-eco-handoff,metal-eco-check-views,release-1.3,$(METAL_GDS) $(METAL_CLOCK_REPORT)))

signoff-views: views-release-1.4-eco
signoff-levels: metal-eco-views
metal-eco-views: views-release-1.4-eco
	@test "$$(cat $(VIEWS_STATUS)/release-1.4-eco 2>/dev/null)" = 0 || { echo "views of release-1.4-eco failed"; exit 1; }

# In make signoff the ECO's sign-off runs follow the derivative's, and the derivative's
# wait for every level's checks and views, so that nothing but the target checks on the
# reports runs beside them. The four runs of the two four-lane levels go one at a time:
# two of them side by side passed the machine's 47 GB and the kernel stopped one (run 20).
ifeq ($(SIGNOFF_CHAIN)$(LAYOUT_DIR),1build/layout)
$(call signoff_pair,$(FOUR_LAYOUT_DIR)): | checks-$(DESIGN) checks-$(ECO) checks-$(GRADE) checks-$(FOUR) checks-$(METAL) \
  views-release-1.4-eco
$(FOUR_LAYOUT_DIR)/signoff_shift.done: | $(FOUR_LAYOUT_DIR)/signoff_func.done
$(METAL_LAYOUT_DIR)/signoff_func.done: | $(FOUR_LAYOUT_DIR)/signoff_shift.done
$(METAL_LAYOUT_DIR)/signoff_shift.done: | $(METAL_LAYOUT_DIR)/signoff_func.done
endif
