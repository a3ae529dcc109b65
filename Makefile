# Vaxjo-TMRX build: synthesis, layout, checks and sign-off
.DEFAULT_GOAL := all
SHELL := /bin/bash

include tools/synth.mk
include tools/layout.mk
include tools/sim.mk
include tools/bench.mk
include tools/eco.mk

# CONTENT STAMPS
# A stage depends on the stamps of its inputs, and a stamp is rewritten only
# when the file's content changes, so a fresh checkout or a touched file does
# not start the flow again.
STAMP_DIR := build/stamps
content = $(patsubst %,$(STAMP_DIR)/%.sum,$(1))

$(STAMP_DIR)/%.sum: FORCE
	@mkdir -p $(dir $@)
	@sum=$$(sha1sum $* | cut -d' ' -f1); [ -f $@ ] && [ "$$(cat $@)" = "$$sum" ] || echo $$sum > $@

FORCE:

.PHONY: all check bench signoff cases defaults pinout pinout-doc pinout-bad clean

all: synth layout

# GENERATED SOURCES
defaults:
	python3 model/pcmfm.py --verilog rtl/tmrx_defaults.vh

cases:
	python3 model/generate_cases.py

# CHECKS
bench:
	signoff run signoff/tmrx.toml --only lock,design,bench

check:
	scripts/check.sh

# The sign-off command and the layout's own reports run on the routed chip,
# then the checks that the command does not make: scan shift through the
# final netlist, outputs known after reset in the RTL, the synthesized and
# the final netlist, and the bench in four states.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory layout-signoff || status=1; \
	python3 scripts/scan_shift.py --build build/scan_final --netlist build/layout/final.v || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory xcheck-placed XCHECK_PLACED=build/layout/final.v || status=1; \
	$(MAKE) --no-print-directory bench-fourstate || status=1; \
	exit $$status

# PINOUT
# The pinout table from a DEF, the routed one unless PINOUT_DEF names
# another: pinout writes it in build/pinout and fails if the pads break the
# floorplan's order or the table differs from doc/pinout.rst, and pinout-doc
# writes doc/pinout.rst anew. They read the DEF as it stands and never start
# the layout flow. pinout-bad swaps two pads in a copy of the DEF, on which
# the generator must fail and name both.
PINOUT_DEF ?= build/layout/final.def
PINOUT_DIR := build/pinout
PINOUT_SWAP := host_clk host_frame
pinout_write = PINOUT_DEF=$(1) PINOUT_RST=$(PINOUT_DIR)/$(2).rst $(OPENROAD) -no_init -no_splash -exit \
	scripts/write_pinout.tcl > $(PINOUT_DIR)/$(2).log 2>&1

pinout:
	@mkdir -p $(PINOUT_DIR)
	@$(call pinout_write,$(PINOUT_DEF),pinout); status=$$?; \
	grep -h -E '^(pinout|FAIL|Error|\[ERROR)' $(PINOUT_DIR)/pinout.log; [ $$status -eq 0 ]
	@diff -u doc/pinout.rst $(PINOUT_DIR)/pinout.rst \
	    || { echo "FAIL the pinout of $(PINOUT_DEF) differs from doc/pinout.rst"; exit 1; }
	@echo "pinout: $(PINOUT_DEF) gives doc/pinout.rst"

pinout-doc:
	@mkdir -p $(PINOUT_DIR)
	@$(call pinout_write,$(PINOUT_DEF),pinout); status=$$?; \
	grep -h -E '^(pinout|FAIL|Error|\[ERROR)' $(PINOUT_DIR)/pinout.log; [ $$status -eq 0 ]
	cp $(PINOUT_DIR)/pinout.rst doc/pinout.rst

pinout-bad:
	@mkdir -p $(PINOUT_DIR)
	python3 tests/cases/pinout_bad_def.py $(PINOUT_DEF) $(PINOUT_DIR)/bad.def $(PINOUT_SWAP)
	@if $(call pinout_write,$(PINOUT_DIR)/bad.def,bad); then \
	    echo "pinout passed a DEF with $(PINOUT_SWAP) swapped"; exit 1; \
	fi; \
	grep -h '^FAIL' $(PINOUT_DIR)/bad.log; \
	for port in $(PINOUT_SWAP); do \
	    grep -q "^FAIL .*: $$port where" $(PINOUT_DIR)/bad.log \
	        || { echo "pinout failed without naming $$port"; exit 1; }; \
	done; echo "pinout failed on $(PINOUT_SWAP) swapped, as it must"

# FILL
# fill-bad runs the fill's density check on a filled GDS, which must pass,
# then on a copy without its Activ fill and with a GatPoly band that the GDS
# cannot reach, where the check must fail and name the layer.
FILL_GDS ?= build/layout/final.gds
FILL_BAD_DIR ?= build/fill_bad
fill_check = $(PYTHON_EXE) scripts/fill_gds.py --check --processes 4 $(1) > $(FILL_BAD_DIR)/$(2).log 2>&1

.PHONY: fill-bad
fill-bad:
	@mkdir -p $(FILL_BAD_DIR)
	@$(call fill_check,$(FILL_GDS),good) \
	    || { tail -n 20 $(FILL_BAD_DIR)/good.log; echo "fill-bad needs a GDS that passes: $(FILL_GDS)"; exit 1; }
	$(PYTHON_EXE) tests/cases/fill_bad_strip.py $(FILL_GDS) $(FILL_BAD_DIR)/no_activ.gds 1
	@status=0; \
	for case in "no_activ Activ $(FILL_BAD_DIR)/no_activ.gds" "gatpoly_band GatPoly $(FILL_GDS) --target 5=30:"; do \
	    set -- $$case; name=$$1; layer=$$2; shift 2; \
	    if $(call fill_check,$$*,$$name); then echo "fill check passed a bad input: $$name"; status=1; \
	    else grep -h '^fill: FAIL' $(FILL_BAD_DIR)/$$name.log; \
	        grep -q "^fill: FAIL .*$$layer" $(FILL_BAD_DIR)/$$name.log \
	            || { echo "fill check failed on $$name without naming $$layer"; status=1; }; fi; \
	done; \
	[ $$status -eq 0 ] && echo "fill check failed on both bad inputs, as it must"; exit $$status

# HAND-OFF VIEWS
# GDS, netlist, LEF, the Liberty and SPEF of each corner and the SDC of each
# mode, built from a clean checkout into build/layout/views
.PHONY: views
views: layout-views

clean:
	rm -rf build/synth build/layout build/stamps build/signoff build/pinout
