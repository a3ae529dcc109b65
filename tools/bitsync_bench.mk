# BIT SYNCHRONIZER UNIT BENCH
# The unit against the loop model: the model writes each scenario's samples,
# gaps and resets, the bench runs them and logs every symbol, training error
# and loop filter load with its cycle, and the model compares the logs. Poppy
# runs the bench in four states with the kit's clock gate cell, Verilator
# with the bench's own model of it. The loop scenario also counts the
# registers from interp to mu on copies of the unit.
POPPY ?= poppy
SIM_THREADS ?= 2
SIM_TIMEOUT ?= 600
PDK_ROOT ?= /opt/pdk
BITSYNC_DIR ?= build/bitsync_bench
BITSYNC_SEED ?= 1
BITSYNC_RULE ?= 1.2
BITSYNC_UNIT ?= rtl/tmrx_bitsync.v
BITSYNC_SCENARIOS ?= $(shell python3 model/bitsync.py list)
BITSYNC_RTL = tb/tmrx_bitsync_tb.sv $(BITSYNC_UNIT) rtl/tmrx_clock_gate.v
BITSYNC_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
BITSYNC_LOOP_BAD := tests/cases/bitsync_loop_register.sed

# A scenario passes its run on exit 0 with the bench's done line; the model
# then compares every logged output.
define bitsync_runs
	@failed=0; \
	for scenario in $(BITSYNC_SCENARIOS); do \
	    rm -f $(1)/$$scenario/outputs.txt; \
	    start=$$(date +%s); \
	    timeout $(SIM_TIMEOUT) $(2) +vectors=$(CURDIR)/$(1)/$$scenario > $(1)/$$scenario/sim.log 2>&1 < /dev/null; \
	    status=$$?; \
	    verdict=$$(grep -h '^BITSYNC DONE\|^BITSYNC FAIL' $(1)/$$scenario/sim.log | tail -1); \
	    grep -h '^BITSYNC LOOP\|^BITSYNC FAIL cycle' $(1)/$$scenario/sim.log | head -5; \
	    echo "$$scenario: exit $$status after $$(( $$(date +%s) - start )) s, $${verdict:-no verdict}"; \
	    if [ $$status -ne 0 ] || ! echo "$$verdict" | grep -q '^BITSYNC DONE'; then failed=$$((failed + 1)); fi; \
	done; \
	python3 model/bitsync.py compare $(1) --scenarios "$(BITSYNC_SCENARIOS)" --rule $(BITSYNC_RULE) \
	    || failed=$$((failed + 1)); \
	[ $$failed -eq 0 ]
endef

.PHONY: bitsync-model bitsync-model-bad bitsync-bench bitsync-bench-verilator bitsync-bench-bad bitsync-loop-bad

bitsync-model:
	python3 model/bitsync.py check

# the release 1.0 loop must miss the fade target in the model's check
bitsync-model-bad:
	@mkdir -p $(BITSYNC_DIR)
	@python3 model/bitsync.py check --rule 1.0 > $(BITSYNC_DIR)/model_bad.log 2>&1; status=$$?; \
	tail -4 $(BITSYNC_DIR)/model_bad.log; \
	if [ $$status -eq 1 ]; then echo "bitsync-model-bad: the check failed on the 1.0 loop, as it must"; \
	else echo "bitsync-model-bad: exit $$status, the check did not fail"; exit 1; fi

bitsync-bench:
	@mkdir -p $(BITSYNC_DIR)/poppy
	python3 model/bitsync.py vectors $(BITSYNC_DIR)/poppy --scenarios "$(BITSYNC_SCENARIOS)"
	@{ echo +define+FUNCTIONAL; for file in $(BITSYNC_RTL); do echo $(CURDIR)/$$file; done; \
	   for model in $(BITSYNC_CELLS); do echo "-v $$model"; done; } > $(BITSYNC_DIR)/poppy/files.f
	$(call bitsync_runs,$(BITSYNC_DIR)/poppy,$(POPPY) sim -f $(BITSYNC_DIR)/poppy/files.f --top tmrx_bitsync_tb \
	    --seed $(BITSYNC_SEED) -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS))

bitsync-bench-verilator:
	@mkdir -p $(BITSYNC_DIR)/verilator
	python3 model/bitsync.py vectors $(BITSYNC_DIR)/verilator --scenarios "$(BITSYNC_SCENARIOS)"
	verilator --binary --timing -O2 -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style --Mdir $(BITSYNC_DIR)/verilator/obj \
	    --top-module tmrx_bitsync_tb $(BITSYNC_RTL) tb/scan_cells/sg13g2_slgcp_1.v > $(BITSYNC_DIR)/verilator/build.log 2>&1 \
	    || { tail -20 $(BITSYNC_DIR)/verilator/build.log; exit 1; }
	$(call bitsync_runs,$(BITSYNC_DIR)/verilator,$(BITSYNC_DIR)/verilator/obj/Vtmrx_bitsync_tb)

# The Verilator logs compared with the release 1.0 loop, whose integrator
# limit differs, must fail on the fade scenario.
bitsync-bench-bad:
	@python3 model/bitsync.py compare $(BITSYNC_DIR)/verilator --scenarios "$(BITSYNC_SCENARIOS)" --rule 1.0 \
	    > $(BITSYNC_DIR)/bad.log 2>&1; status=$$?; grep -h 'FAIL' $(BITSYNC_DIR)/bad.log; \
	if [ $$status -eq 1 ] && grep -q '^BITSYNC FAIL fade' $(BITSYNC_DIR)/bad.log; then \
	    echo "bitsync-bench-bad: the compare failed on the fade scenario, as it must"; \
	else echo "bitsync-bench-bad: exit $$status, the compare did not fail on the fade scenario"; exit 1; fi

# A copy of the unit with one more register between timing_error and the
# loop filter must fail the loop scenario's register count.
bitsync-loop-bad:
	@mkdir -p $(BITSYNC_DIR)/loop_bad
	sed -f $(BITSYNC_LOOP_BAD) rtl/tmrx_bitsync.v > $(BITSYNC_DIR)/loop_bad/tmrx_bitsync.v
	@if cmp -s rtl/tmrx_bitsync.v $(BITSYNC_DIR)/loop_bad/tmrx_bitsync.v; then \
	    echo "bitsync-loop-bad: $(BITSYNC_LOOP_BAD) changes nothing in the unit"; exit 1; fi
	@if $(MAKE) --no-print-directory bitsync-bench-verilator BITSYNC_DIR=$(BITSYNC_DIR)/loop_bad/bench \
	    BITSYNC_UNIT=$(BITSYNC_DIR)/loop_bad/tmrx_bitsync.v BITSYNC_SCENARIOS=loop > $(BITSYNC_DIR)/loop_bad/run.log 2>&1; then \
	    echo "bitsync-loop-bad: the unit with one more loop register passed"; exit 1; fi; \
	grep -h '^BITSYNC LOOP\|^BITSYNC FAIL cycle' $(BITSYNC_DIR)/loop_bad/run.log; \
	if grep -q '^BITSYNC FAIL cycle .* registers from interp to mu, over 7' $(BITSYNC_DIR)/loop_bad/run.log; then \
	    echo "bitsync-loop-bad: the register count failed, as it must"; \
	else echo "bitsync-loop-bad: the run failed, but not on the register count"; exit 1; fi
