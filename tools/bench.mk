# FOUR-STATE BENCH
# Every run of the top-level testbench of design.json in Poppy, from unknown
# register values, with the kit's cell and SRAM models. A run passes on exit 0
# with BENCH PASS as the bench's last verdict, as in the sign-off bench check.
POPPY ?= poppy
PDK_ROOT ?= /opt/pdk
BENCH_DESIGN ?= $(DESIGN_JSON)
BENCH_DIR ?= $(BUILD_ROOT)/bench4
BENCH_SEED ?= 1
BENCH_THREADS ?= 2
BENCH_TIMEOUT ?= 900
BENCH_PERIOD_NS ?= 8.695
BENCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS := $(BENCH_KIT)/sg13g2_io/verilog/sg13g2_io.v \
                $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(addprefix $(BENCH_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    RM_IHPSG13_1P_512x16_c2_bm_bist.v RM_IHPSG13_1P_256x16_c2_bm_bist.v \
                    RM_IHPSG13_1P_512x32_c2_bm_bist.v)

# file list and runs, taken from design.json
define bench_list
import json
design = json.load(open("$(BENCH_DESIGN)"))
bench = design["bench"]
print("+define+FUNCTIONAL")
for folder in design["inc"] + bench["inc"]:
    print("+incdir+" + folder)
for name in design["files"] + bench["files"]:
    print(name)
for model in "$(BENCH_MODELS)".split():
    print("-v " + model)
endef
export bench_list

define bench_runs
import json
for entry in json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]:
    print(entry)
endef
export bench_runs

.PHONY: bench-fourstate

bench-fourstate:
	@mkdir -p $(BENCH_DIR)
	@python3 -c "$$bench_list" > $(BENCH_DIR)/files.f
	@python3 -c "$$bench_runs" > $(BENCH_DIR)/runs.txt
	@failed=0; \
	while read -r plusargs; do \
	    name=$$(echo $$plusargs | tr -d '+' | tr ' ' ','); \
	    start=$$(date +%s); \
	    timeout $(BENCH_TIMEOUT) $(POPPY) sim -f $(BENCH_DIR)/files.f --top tmrx_tb --seed $(BENCH_SEED) -nospecify \
	        --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) $$plusargs +period_ns=$(BENCH_PERIOD_NS) \
	        > $(BENCH_DIR)/$$name.log 2>&1 < /dev/null; \
	    status=$$?; \
	    verdict=$$(grep -h '^BENCH PASS\|^BENCH FAIL' $(BENCH_DIR)/$$name.log | tail -1); \
	    echo "bench-fourstate: $$name: exit $$status, $${verdict:-no verdict}, $$(( $$(date +%s) - start )) s"; \
	    if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then failed=$$((failed + 1)); fi; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "bench-fourstate: $$failed runs failed"; \
	[ $$failed -eq 0 ]
