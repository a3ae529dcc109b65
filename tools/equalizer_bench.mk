# EQUALIZER UNIT BENCH
# The equalizer against the model block by block: the model writes each
# scenario's samples, errors, settings, outputs and taps, and the bench drives
# them at their cycles and compares every output and tap set. Poppy runs it in
# four states with the kit's clock gate and SRAM models, Verilator with the
# bench's own clock gate model.
POPPY ?= poppy
PDK_ROOT ?= /opt/pdk
EQ_BENCH_DIR ?= build/equalizer_bench
EQ_BENCH_SEED ?= 1
EQ_BENCH_THREADS ?= 2
EQ_BENCH_TIMEOUT ?= 600
EQ_BENCH_RULE ?= 1.3
EQ_BENCH_SCENARIOS ?= fast default settings resets
EQ_BENCH_UNIT ?= rtl/tmrx_equalizer.v
EQ_BENCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQ_BENCH_SRAM := $(addprefix $(EQ_BENCH_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                     RM_IHPSG13_1P_512x16_c2_bm_bist.v)
EQ_BENCH_RTL = tb/tmrx_equalizer_tb.sv $(EQ_BENCH_UNIT) rtl/tmrx_sram_512x16.v rtl/tmrx_clock_gate.v
EQ_BENCH_CELLS := $(EQ_BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(EQ_BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
eq_bench_comma := ,
eq_bench_space := $(eq_bench_comma:,=) $(eq_bench_comma:,=)
EQ_BENCH_LIST = $(subst $(eq_bench_space),$(eq_bench_comma),$(strip $(EQ_BENCH_SCENARIOS)))

# A scenario passes on exit 0 with the bench's done line.
define equalizer_runs
	@failed=0; \
	for scenario in $(EQ_BENCH_SCENARIOS); do \
	    start=$$(date +%s); \
	    timeout $(EQ_BENCH_TIMEOUT) $(2) +vectors=$(CURDIR)/$(1)/$$scenario > $(1)/$$scenario/sim.log 2>&1 < /dev/null; \
	    status=$$?; \
	    verdict=$$(grep -h '^UNIT DONE\|^UNIT FAIL' $(1)/$$scenario/sim.log | tail -1); \
	    echo "$$scenario: exit $$status after $$(( $$(date +%s) - start )) s, $${verdict:-no verdict}"; \
	    if [ $$status -ne 0 ] || ! echo "$$verdict" | grep -q '^UNIT DONE'; then failed=$$((failed + 1)); fi; \
	done; \
	echo "equalizer bench: $$failed of $(words $(EQ_BENCH_SCENARIOS)) scenarios failed"; \
	[ $$failed -eq 0 ]
endef

.PHONY: equalizer-bench equalizer-bench-verilator equalizer-bench-bad equalizer-bench-mutants equalizer-model-check

equalizer-bench:
	@mkdir -p $(EQ_BENCH_DIR)/poppy
	python3 model/equalizer.py vectors $(EQ_BENCH_DIR)/poppy --rule $(EQ_BENCH_RULE) --scenarios $(EQ_BENCH_LIST)
	@{ echo +define+FUNCTIONAL; for file in $(EQ_BENCH_RTL); do echo $(CURDIR)/$$file; done; \
	   for model in $(EQ_BENCH_CELLS) $(EQ_BENCH_SRAM); do echo "-v $$model"; done; } > $(EQ_BENCH_DIR)/poppy/files.f
	$(call equalizer_runs,$(EQ_BENCH_DIR)/poppy,$(POPPY) sim -f $(EQ_BENCH_DIR)/poppy/files.f --top tmrx_equalizer_tb \
	    --seed $(EQ_BENCH_SEED) -nospecify --threads $(EQ_BENCH_THREADS) --build-threads $(EQ_BENCH_THREADS))

equalizer-bench-verilator:
	@mkdir -p $(EQ_BENCH_DIR)/verilator
	python3 model/equalizer.py vectors $(EQ_BENCH_DIR)/verilator --rule $(EQ_BENCH_RULE) --scenarios $(EQ_BENCH_LIST)
	verilator --binary --timing -O2 -j $(EQ_BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style --Mdir $(EQ_BENCH_DIR)/verilator/obj \
	    --top-module tmrx_equalizer_tb $(EQ_BENCH_RTL) tb/scan_cells/sg13g2_slgcp_1.v $(EQ_BENCH_SRAM) \
	    > $(EQ_BENCH_DIR)/verilator/build.log 2>&1 || { tail -20 $(EQ_BENCH_DIR)/verilator/build.log; exit 1; }
	$(call equalizer_runs,$(EQ_BENCH_DIR)/verilator,$(EQ_BENCH_DIR)/verilator/obj/Vtmrx_equalizer_tb)

# Release 1.0's rule (no limit on the shift, no leak) must fail every scenario.
equalizer-bench-bad:
	@if $(MAKE) --no-print-directory equalizer-bench-verilator EQ_BENCH_RULE=1.0 EQ_BENCH_DIR=$(EQ_BENCH_DIR)/bad \
	    > $(EQ_BENCH_DIR)/bad.log 2>&1; then \
	    echo "equalizer-bench-bad: the bench passed release 1.0's rule"; exit 1; fi; \
	count=$$(grep -c ': exit [1-9].*UNIT FAIL' $(EQ_BENCH_DIR)/bad.log); \
	grep '^[a-z]*: exit' $(EQ_BENCH_DIR)/bad.log; \
	if [ $$count -ne $(words $(EQ_BENCH_SCENARIOS)) ]; then \
	    echo "equalizer-bench-bad: $$count of $(words $(EQ_BENCH_SCENARIOS)) scenarios failed"; exit 1; fi; \
	echo "equalizer-bench-bad: every scenario failed, as it must"

# Each changed copy of the unit in tests/cases/equalizer_mutants must fail the
# bench in Verilator; the sed script must change the file.
EQ_BENCH_MUTANTS := $(wildcard tests/cases/equalizer_mutants/*.sed)

equalizer-bench-mutants:
	@status=0; \
	for script in $(EQ_BENCH_MUTANTS); do \
	    name=$$(basename $$script .sed); dir=$(EQ_BENCH_DIR)/mutants/$$name; mkdir -p $$dir; \
	    sed -f $$script rtl/tmrx_equalizer.v > $$dir/tmrx_equalizer.v; \
	    if cmp -s rtl/tmrx_equalizer.v $$dir/tmrx_equalizer.v; then \
	        echo "equalizer-bench-mutants: $$name changes nothing in the unit"; status=1; continue; fi; \
	    if $(MAKE) --no-print-directory equalizer-bench-verilator EQ_BENCH_DIR=$$dir/bench \
	        EQ_BENCH_UNIT=$$dir/tmrx_equalizer.v > $$dir/run.log 2>&1; then \
	        echo "equalizer-bench-mutants: $$name passed the unit bench"; status=1; \
	    else \
	        count=$$(grep -c ': exit [1-9].*UNIT FAIL' $$dir/run.log); \
	        if [ $$count -eq 0 ]; then echo "equalizer-bench-mutants: $$name failed with no scenario failing"; status=1; \
	        else echo "equalizer-bench-mutants: $$name caught, $$count scenarios fail"; fi; fi; \
	done; \
	[ -n "$(EQ_BENCH_MUTANTS)" ] || { echo "equalizer-bench-mutants: no mutants found"; status=1; }; \
	exit $$status

# The model's targets, and release 1.0's rule, which must miss them.
equalizer-model-check:
	@mkdir -p $(EQ_BENCH_DIR)
	python3 model/equalizer.py check --rule $(EQ_BENCH_RULE) --processes $(EQ_BENCH_THREADS)
	@python3 model/equalizer.py check --rule 1.0 --processes $(EQ_BENCH_THREADS) > $(EQ_BENCH_DIR)/model_1_0.txt 2>&1; \
	status=$$?; tail -1 $(EQ_BENCH_DIR)/model_1_0.txt; \
	if [ $$status -eq 1 ]; then echo "equalizer-model-check: release 1.0's rule misses the targets, as it must"; \
	else echo "equalizer-model-check: release 1.0's rule exit $$status"; exit 1; fi
