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

# EVENT TIMINGS ON EACH RELEASE
# The tests whose verdict hung on the timing of an event, at every timing that
# design.json gives them, run in Poppy with the bench of design.json on the RTL
# of each release. Each test and timing runs alone, so a watchdog in one cannot
# leave another unrun. The tables in BENCH_TIMINGS_DIR give the verdict of each
# (table.csv with each failure's first error, table.rst without);
# the target fails when a run ends without a verdict or a run of the last
# release fails.
BENCH_TIMINGS_DIR ?= build/bench_timings
BENCH_TIMINGS_TESTS ?= tracking lane_reset pair_fade pair_fade_restart
BENCH_TIMINGS_RELEASES ?= 1.0=release_1_0/design.json 1.1=eco/design.json 1.4=design.json
BENCH_TIMINGS_JOBS ?= 2

define bench_timings_setup
import json, os
bench = json.load(open("$(BENCH_DESIGN)"))["bench"]
wanted = "$(BENCH_TIMINGS_TESTS)".split()
runs = []
for entry in bench["plusargs"]:
    for word in entry.split():
        if word.startswith("+test="):
            runs += [name for name in word[6:].split(",") if name.split("@")[0] in wanted and name not in runs]
if not runs:
    raise SystemExit("bench-timings: no run of " + " ".join(wanted) + " in $(BENCH_DESIGN)")
open("$(BENCH_TIMINGS_DIR)/runs.txt", "w").write("\n".join(runs) + "\n")
for release in "$(BENCH_TIMINGS_RELEASES)".split():
    name, path = release.split("=")
    design = json.load(open(path))
    os.makedirs("$(BENCH_TIMINGS_DIR)/" + name, exist_ok=True)
    lines = ["+define+FUNCTIONAL"]
    lines += ["+incdir+" + folder for folder in design["inc"] + bench["inc"]]
    lines += design["files"] + bench["files"]
    lines += ["-v " + model for model in "$(BENCH_MODELS)".split()]
    open("$(BENCH_TIMINGS_DIR)/%s/files.f" % name, "w").write("\n".join(lines) + "\n")
print("bench-timings: %d runs on each of %s" % (len(runs), ", ".join(r.split("=")[0] for r in "$(BENCH_TIMINGS_RELEASES)".split())))
endef
export bench_timings_setup

# One run: its log, and a line with its verdict in the run's .verdict file.
define bench_timings_run
run() { \
    release=$$1; test=$$2; log=$(BENCH_TIMINGS_DIR)/$$release/$$test.log; start=$$(date +%s); \
    timeout $(BENCH_TIMEOUT) $(POPPY) sim -f $(BENCH_TIMINGS_DIR)/$$release/files.f --top tmrx_tb --seed $(BENCH_SEED) \
        -nospecify --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) +test=$$test +period_ns=$(BENCH_PERIOD_NS) \
        > $$log 2>&1 < /dev/null; \
    status=$$?; verdict=$$(grep -h '^BENCH PASS\|^BENCH FAIL' $$log | tail -1); \
    if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then result=PASS; \
    elif [ -n "$$verdict" ]; then result=FAIL; else result=none; fi; \
    echo "$$release $$test $$result $$(( $$(date +%s) - start ))" > $(BENCH_TIMINGS_DIR)/$$release/$$test.verdict; \
    echo "bench-timings: $$release $$test: $$result (exit $$status, $$(( $$(date +%s) - start )) s)"; \
}
endef

define bench_timings_table
import os
releases = [release.split("=")[0] for release in "$(BENCH_TIMINGS_RELEASES)".split()]
runs = open("$(BENCH_TIMINGS_DIR)/runs.txt").read().split()
verdicts = {}
for release in releases:
    for run in runs:
        path = "$(BENCH_TIMINGS_DIR)/%s/%s.verdict" % (release, run)
        words = open(path).read().split() if os.path.exists(path) else []
        verdicts[release, run] = words[2] if len(words) > 2 else "none"
        if verdicts[release, run] == "FAIL":
            log = open("$(BENCH_TIMINGS_DIR)/%s/%s.log" % (release, run), errors="replace").read().splitlines()
            first = [line for line in log if line.startswith("BENCH ERROR")]
            if first:
                verdicts[release, run] = "FAIL: " + first[0].split(": ", 1)[1]
rows = ["test,timing_us," + ",".join(releases)]
for run in runs:
    test, _, timing = run.partition("@")
    cells = [verdicts[release, run].replace(",", ";").replace('"', "'") for release in releases]
    rows.append(",".join([test, timing or "0"] + ['"%s"' % cell for cell in cells]))
open("$(BENCH_TIMINGS_DIR)/table.csv", "w").write("\n".join(rows) + "\n")
table = [".. list-table::", "   :header-rows: 1", "", "   * - test", "     - timing (us)"]
table += ["     - " + release for release in releases]
for run in runs:
    test, _, timing = run.partition("@")
    table += ["   * - ``%s``" % test, "     - " + (timing or "0")]
    table += ["     - " + verdicts[release, run].split(":")[0] for release in releases]
open("$(BENCH_TIMINGS_DIR)/table.rst", "w").write("\n".join(table) + "\n")
width = max(len(run) for run in runs) + 2
print("bench-timings: " + "run".ljust(width) + "".join(release.ljust(8) for release in releases))
for run in runs:
    print("bench-timings: " + run.ljust(width) + "".join(verdicts[release, run][:4].ljust(8) for release in releases))
failed = 0
for release in releases:
    count = sum(1 for run in runs if verdicts[release, run].startswith("FAIL"))
    print("bench-timings: %s: %d of %d runs fail" % (release, count, len(runs)))
none = [key for key, value in verdicts.items() if value == "none"]
for release, run in none:
    print("bench-timings: %s %s: no verdict" % (release, run))
last = releases[-1]
if none or any(verdicts[last, run] != "PASS" for run in runs):
    raise SystemExit(1)
endef
export bench_timings_table

.PHONY: bench-timings
bench-timings:
	@mkdir -p $(BENCH_TIMINGS_DIR)
	@rm -f $(BENCH_TIMINGS_DIR)/*/*.verdict
	@python3 -c "$$bench_timings_setup"
	@$(bench_timings_run); export -f run; \
	for release in $(foreach release,$(BENCH_TIMINGS_RELEASES),$(firstword $(subst =, ,$(release)))); do \
	    while read -r test; do echo "$$release $$test"; done < $(BENCH_TIMINGS_DIR)/runs.txt; \
	done | xargs -P $(BENCH_TIMINGS_JOBS) -L 1 bash -c 'run "$$0" "$$1"'
	@python3 -c "$$bench_timings_table"
