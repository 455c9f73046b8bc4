# Metal-only ECO of the four-lane derivative: bench

.PHONY: metal-eco-bench-probes metal-eco-mutant-check metal-eco-bench-miss

# Probe build of the bench on the ECO's patched sources
metal-eco-bench-probes: metal-eco-source
	SIM="$(SIM_RUN)" SRC=$(METAL_SRC) DESIGN_JSON=metal_eco/design.json WORK=$(METAL_DIR)/probes sh scripts/bench_probes.sh

# Hand-made mutants of idle, each of which must fail some run of the bench. Every run is
# tried, so that the log shows which runs catch each mutant. The queue mutant shows only
# while out_ready holds the final beat, which the ring run's drain does.
METAL_MUTANTS := metal_eco/mutants/idle_ignores_queue.patch metal_eco/mutants/idle_ignores_handoff.patch

metal-eco-mutant-check: metal-eco-source
	@status=0; for mutant in $(METAL_MUTANTS); do \
	  SIM="$(SIM_RUN)" SRC=$(METAL_SRC) MUTANT=$$mutant DESIGN_JSON=metal_eco/design.json RUNS=all \
	    WORK=$(METAL_DIR)/mutant_$$(basename $$mutant .patch) sh scripts/mutant_check.sh || status=1; \
	done; exit $$status

# The ECO's bench on the derivative's own RTL, which reads ID 0xEBC0_0401 and idle 0
# throughout, must fail on both. It passes only if the run ends in BENCH FAIL with a
# failing line for each.
METAL_MISS_DIR := $(METAL_DIR)/bench_miss
METAL_MISS_RUN ?= +test=ring

metal-eco-bench-miss: metal-eco-source four-lane-source
	@mkdir -p $(METAL_MISS_DIR)
	@printf '%s\n' $(FOUR_RTL_FILES) sim/fakeram_256x64.v sim/fakeregfile_128x64.v sim/kit_cells.v \
	  $(METAL_SRC)/tb/crux_ebc_tb.sv > $(METAL_MISS_DIR)/files.f
	@SIM_CACHE=$(METAL_MISS_DIR)/cache SIM_THREADS=1 $(SIM_RUN) -f $(METAL_MISS_DIR)/files.f --top crux_ebc_tb \
	  $(METAL_MISS_RUN) +period_ns=1.176 > $(METAL_MISS_DIR)/run.log 2>&1; \
	log=$(METAL_MISS_DIR)/run.log; \
	if grep -q "^BENCH PASS" $$log || ! grep -q "^BENCH FAIL" $$log; then \
	  echo "metal-eco-bench-miss: FAIL, no bench failure on the derivative's RTL (see $$log)"; exit 1; fi; \
	grep -m 1 "^BENCH FAIL.*ID reads" $$log || { echo "metal-eco-bench-miss: FAIL, the ID revision went unseen"; exit 1; }; \
	grep -m 1 "^BENCH FAIL.*STATUS.idle reads 0, expected 1" $$log || { echo "metal-eco-bench-miss: FAIL, idle at 0 went unseen"; exit 1; }; \
	echo "metal-eco-bench-miss: PASS, the bench fails on the derivative's RTL with $$(grep -c '^BENCH FAIL: .*: cycle ' $$log) failing lines"
