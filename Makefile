# Vaxjo-TMRX build: synthesis, layout, checks and sign-off
.DEFAULT_GOAL := all
SHELL := /bin/bash

include tools/synth.mk
include tools/layout.mk
include tools/sim.mk
include tools/bench.mk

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

.PHONY: all check bench signoff cases defaults clean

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
# final netlist, outputs known after reset, and the bench in four states.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory layout-signoff || status=1; \
	python3 scripts/scan_shift.py --build build/scan_final --netlist build/layout/final.v || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory bench-fourstate || status=1; \
	exit $$status

clean:
	rm -rf build/synth build/layout build/stamps build/signoff
