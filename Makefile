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

signoff:
	signoff run signoff/tmrx.toml

clean:
	rm -rf build/synth build/layout build/stamps build/signoff
