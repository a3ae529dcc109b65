# SIMULATION
# Scan shift through both chains of the placed netlist (Verilator), and the
# four-state check that no control output is unknown after reset (Poppy).
POPPY ?= poppy
SIM_THREADS ?= 2
SIM_TIMEOUT ?= 600
PDK_ROOT ?= /opt/pdk
SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# SCAN SHIFT
SCAN_DIR ?= $(BUILD_ROOT)/scan
SCAN_FAULTS ?= tests/cases/scan_shift_faults.txt

.PHONY: scan-shift scan-shift-bad

scan-shift:
	python3 scripts/scan_shift.py --build $(SCAN_DIR) --chains $(LAYOUT_DIR)/scan_chains.txt --def $(LAYOUT_DIR)/detail_place.def

# every fault of the list must fail the check
scan-shift-bad:
	python3 scripts/scan_shift.py --build $(SCAN_DIR) --chains $(LAYOUT_DIR)/scan_chains.txt --def $(LAYOUT_DIR)/detail_place.def \
	    --bad $(SCAN_FAULTS)

# UNKNOWN OUTPUTS AFTER RESET
XCHECK_DIR ?= $(BUILD_ROOT)/xcheck
XCHECK_SEED ?= 1
XCHECK_RTL ?= $(or $(SYNTH_RTL),$(wildcard rtl/*.v))
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
XCHECK_PLACED ?= $(LAYOUT_DIR)/detail_place.v
XCHECK_INCLUDE ?= $(or $(SYNTH_INCLUDE),rtl)
XCHECK_MODELS := $(SIM_KIT)/sg13g2_io/verilog/sg13g2_io.v \
                 $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(addprefix $(SIM_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                     RM_IHPSG13_1P_512x16_c2_bm_bist.v RM_IHPSG13_1P_256x16_c2_bm_bist.v \
                     RM_IHPSG13_1P_512x32_c2_bm_bist.v)

# The design's files first, then the kit's models as libraries, so only the
# cells in use are read.
define xcheck_files
	@mkdir -p $(XCHECK_DIR)
	@for file in $(1); do test -f $$file || { echo "xcheck: no $$file"; exit 1; }; done
	@{ echo +define+FUNCTIONAL; for folder in $(XCHECK_INCLUDE); do echo +incdir+$(CURDIR)/$$folder; done; \
	   for file in $(1); do echo $(CURDIR)/$$file; done; \
	   for model in $(XCHECK_MODELS); do echo "-v $$model"; done; \
	   echo $(CURDIR)/tb/tmrx_xcheck_tb.sv; } > $(XCHECK_DIR)/$(2).f
endef

# A run passes on exit 0 with the bench's pass line. The specify blocks of
# the kit's models are left out, so the netlists run without delays.
define xcheck_run
	@echo "xcheck: $(1)"
	@start=$$(date +%s); \
	timeout $(SIM_TIMEOUT) $(POPPY) sim -f $(XCHECK_DIR)/$(1).f --top tmrx_xcheck_tb --seed $(XCHECK_SEED) \
	    -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(2) > $(XCHECK_DIR)/$(1).log 2>&1; \
	status=$$?; grep -h '^XCHECK\|XCHECK FAIL' $(XCHECK_DIR)/$(1).log; \
	echo "xcheck: $(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(XCHECK_DIR)/$(1).log; then \
	    echo "xcheck: $(1): PASS"; \
	else tail -5 $(XCHECK_DIR)/$(1).log; echo "xcheck: $(1): FAIL"; exit 1; fi
endef

# A bad run must reach the bench's own verdict and fail on unknown outputs.
define xcheck_bad_run
	@echo "xcheck: $(1) $(2)"
	@start=$$(date +%s); \
	timeout $(SIM_TIMEOUT) $(POPPY) sim -f $(XCHECK_DIR)/$(1).f --top tmrx_xcheck_tb --seed $(XCHECK_SEED) \
	    -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(2) > $(XCHECK_DIR)/$(1)_bad.log 2>&1; \
	status=$$?; grep -h '^XCHECK\|XCHECK FAIL' $(XCHECK_DIR)/$(1)_bad.log; \
	echo "xcheck: $(1) $(2): exit $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 1 ] && grep -q 'XCHECK FAIL' $(XCHECK_DIR)/$(1)_bad.log \
	    && grep -q '^XCHECK .* unknown in' $(XCHECK_DIR)/$(1)_bad.log; then \
	    echo "xcheck: $(1) $(2): failed, as it must"; \
	else tail -5 $(XCHECK_DIR)/$(1)_bad.log; echo "xcheck: $(1) $(2): passed or did not run"; exit 1; fi
endef

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-placed xcheck-bad

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	$(call xcheck_files,$(XCHECK_RTL),rtl)
	$(call xcheck_run,rtl)

xcheck-netlist:
	$(call xcheck_files,$(XCHECK_NETLIST),netlist)
	$(call xcheck_run,netlist)

# the placed netlist, whose scan outputs come from the stitched chains
xcheck-placed:
	$(call xcheck_files,$(XCHECK_PLACED),placed)
	$(call xcheck_run,placed)

# the bench without reset must leave outputs unknown, on the RTL and the netlist
xcheck-bad:
	$(call xcheck_files,$(XCHECK_RTL),rtl)
	$(call xcheck_bad_run,rtl,+no_reset)
	$(call xcheck_files,$(XCHECK_NETLIST),netlist)
	$(call xcheck_bad_run,netlist,+no_reset)

# PAIRING UNIT BENCH
# The pairing unit against the model's rule: the script writes each
# scenario's lane samples and events, the bench runs them and logs every
# window, and the script replays the logs through the model. Poppy runs the
# bench with the kit's clock gate cell, Verilator with the bench's own model
# of it. The unit in rtl/ (release 1.2 on) follows the rule follow, and
# pairing-bench-1-1 runs the four targets on release 1.1's unit in eco/rtl/
# against its rule new_sum2. pairing-bench-bad replays the Poppy logs through
# a model whose margins are one step too narrow and through the other
# release's rule, and each replay must fail.
PAIRING_UNIT ?= rtl/tmrx_iq_align.v
PAIRING_RULE ?= follow
PAIRING_BAD_RULE ?= new_sum2
PAIRING_DIR ?= build/pairing_bench
PAIRING_SEED ?= 1
PAIRING_SCENARIOS ?= $(shell python3 model/pairing_vectors.py list)
PAIRING_RTL = tb/tmrx_iq_align_tb.sv $(PAIRING_UNIT) rtl/tmrx_clock_gate.v
PAIRING_CELLS := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
pairing_check = python3 model/pairing_vectors.py check $(1) --rule $(PAIRING_RULE) --scenarios "$(PAIRING_SCENARIOS)"

# A scenario passes its run on exit 0 with the bench's done line, and the
# check then compares every logged window with the model.
define pairing_runs
	@failed=0; \
	for scenario in $(PAIRING_SCENARIOS); do \
	    rm -f $(1)/$$scenario/unit.log; \
	    start=$$(date +%s); \
	    timeout $(SIM_TIMEOUT) $(2) +vectors=$(CURDIR)/$(1)/$$scenario > $(1)/$$scenario/sim.log 2>&1 < /dev/null; \
	    status=$$?; \
	    verdict=$$(grep -h '^UNIT DONE\|^UNIT FAIL' $(1)/$$scenario/sim.log | tail -1); \
	    echo "$$scenario: exit $$status after $$(( $$(date +%s) - start )) s, $${verdict:-no verdict}"; \
	    if [ $$status -ne 0 ] || ! echo "$$verdict" | grep -q '^UNIT DONE'; then failed=$$((failed + 1)); fi; \
	done; \
	$(call pairing_check,$(1)) || failed=$$((failed + 1)); \
	[ $$failed -eq 0 ]
endef

.PHONY: pairing-bench pairing-bench-verilator pairing-bench-bad pairing-bench-1-1

pairing-bench:
	@mkdir -p $(PAIRING_DIR)/poppy
	python3 model/pairing_vectors.py write $(PAIRING_DIR)/poppy --scenarios "$(PAIRING_SCENARIOS)"
	@{ echo +define+FUNCTIONAL; for file in $(PAIRING_RTL); do echo $(CURDIR)/$$file; done; \
	   for model in $(PAIRING_CELLS); do echo "-v $$model"; done; } > $(PAIRING_DIR)/poppy/files.f
	$(call pairing_runs,$(PAIRING_DIR)/poppy,$(POPPY) sim -f $(PAIRING_DIR)/poppy/files.f --top tmrx_iq_align_tb \
	    --seed $(PAIRING_SEED) -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS))

pairing-bench-verilator:
	@mkdir -p $(PAIRING_DIR)/verilator
	python3 model/pairing_vectors.py write $(PAIRING_DIR)/verilator --scenarios "$(PAIRING_SCENARIOS)"
	verilator --binary --timing -O2 -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style --Mdir $(PAIRING_DIR)/verilator/obj \
	    --top-module tmrx_iq_align_tb $(PAIRING_RTL) tb/scan_cells/sg13g2_slgcp_1.v > $(PAIRING_DIR)/verilator/build.log 2>&1 \
	    || { tail -20 $(PAIRING_DIR)/verilator/build.log; exit 1; }
	$(call pairing_runs,$(PAIRING_DIR)/verilator,$(PAIRING_DIR)/verilator/obj/Vtmrx_iq_align_tb)

pairing-bench-bad:
	@status=0; \
	for bad in "--margins 2,3,4,5" "--rule $(PAIRING_BAD_RULE)"; do \
	    $(call pairing_check,$(PAIRING_DIR)/poppy) $$bad > $(PAIRING_DIR)/bad.log 2>&1; \
	    result=$$?; tail -1 $(PAIRING_DIR)/bad.log; \
	    if [ $$result -eq 1 ]; then echo "pairing-bench-bad: $$bad: the check failed, as it must"; \
	    else echo "pairing-bench-bad: $$bad: exit $$result, the check did not fail"; status=1; fi; \
	done; exit $$status

pairing-bench-1-1:
	$(MAKE) --no-print-directory pairing-bench pairing-bench-verilator pairing-bench-bad pairing-bench-mutants \
	    PAIRING_UNIT=eco/rtl/tmrx_iq_align.v PAIRING_RULE=new_sum2 PAIRING_BAD_RULE=follow \
	    PAIRING_DIR=build/rtl_eco/pairing_bench PAIRING_MUTANTS="$(PAIRING_MUTANTS_1_1)"

# Each changed copy of the unit in tests/cases/pairing_mutants must fail the
# unit bench in Verilator; the sed script must change the file. A script may
# carry a line for each release's text of the unit, and release 1.1 takes the
# three that act on its text.
PAIRING_MUTANTS ?= $(wildcard tests/cases/pairing_mutants/*.sed)
PAIRING_MUTANTS_1_1 := $(addprefix tests/cases/pairing_mutants/,count10_stuck.sed edge_first.sed margin_always.sed)

.PHONY: pairing-bench-mutants
pairing-bench-mutants:
	@status=0; \
	for script in $(PAIRING_MUTANTS); do \
	    name=$$(basename $$script .sed); dir=$(PAIRING_DIR)/mutants/$$name; mkdir -p $$dir; \
	    sed -f $$script $(PAIRING_UNIT) > $$dir/tmrx_iq_align.v; \
	    if cmp -s $(PAIRING_UNIT) $$dir/tmrx_iq_align.v; then \
	        echo "pairing-bench-mutants: $$name changes nothing in the unit"; status=1; continue; fi; \
	    if $(MAKE) --no-print-directory pairing-bench-verilator PAIRING_DIR=$$dir/bench \
	        PAIRING_UNIT=$$dir/tmrx_iq_align.v PAIRING_RULE=$(PAIRING_RULE) > $$dir/run.log 2>&1; then \
	        echo "pairing-bench-mutants: $$name passed the unit bench"; status=1; \
	    else \
	        count=$$(grep -c '^PAIRING FAIL [a-z]' $$dir/run.log); \
	        if [ $$count -eq 0 ]; then echo "pairing-bench-mutants: $$name failed with no scenario failing"; status=1; \
	        else echo "pairing-bench-mutants: $$name caught, $$count scenarios fail"; fi; fi; \
	done; \
	[ -n "$(PAIRING_MUTANTS)" ] || { echo "pairing-bench-mutants: no mutants found"; status=1; }; \
	exit $$status
