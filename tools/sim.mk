# SIMULATION
# Scan shift through both chains of the placed netlist (Verilator), and the
# four-state check that no control output is unknown after reset (Poppy).
POPPY ?= poppy
SIM_THREADS ?= 2
SIM_TIMEOUT ?= 600
PDK_ROOT ?= /opt/pdk
SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# SCAN SHIFT
SCAN_DIR ?= build/scan
SCAN_FAULTS ?= tests/cases/scan_shift_faults.txt

.PHONY: scan-shift scan-shift-bad

scan-shift:
	python3 scripts/scan_shift.py --build $(SCAN_DIR)

# every fault of the list must fail the check
scan-shift-bad:
	python3 scripts/scan_shift.py --build $(SCAN_DIR) --bad $(SCAN_FAULTS)

# UNKNOWN OUTPUTS AFTER RESET
XCHECK_DIR ?= build/xcheck
XCHECK_SEED ?= 1
XCHECK_RTL ?= $(or $(SYNTH_RTL),$(wildcard rtl/*.v))
XCHECK_NETLIST ?= build/synth/tmrx_chip.v
XCHECK_PLACED ?= build/layout/detail_place.v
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
	@{ echo +define+FUNCTIONAL; echo +incdir+$(CURDIR)/rtl; \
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
