# FUNCTIONAL ECO
# The ECO chip of eco/design.json is release 1.0 with a new pairing unit.
# Its netlist comes from the same synthesis in a folder of its own, and the
# unit is replaced on release 1.0's final database, which the layout flow
# builds in LAYOUT_DIR. Each ECO stage is a laypnr session that reads the
# database of the stage before and saves its own in ECO_LAYOUT_DIR; the
# stages from the marker check to the GDS are the layout flow's own, run on
# that folder.
ECO_DESIGN := eco/design.json
ECO_SYNTH_DIR ?= build/eco/synth
ECO_LAYOUT_DIR ?= build/eco/layout
ECO_BASE_DIR ?= $(LAYOUT_DIR)
ECO_NETLIST = $(ECO_SYNTH_DIR)/$(SYNTH_TOP).v
ECO_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_COMMON := flow/eco_settings.tcl flow/eco_common.tcl $(LAYOUT_COMMON) tools/layout_hooks.tcl
ECO_SIGNOFF ?= signoff/tmrx_eco.toml
ECO_SIGNOFF_DIR ?= build/eco/signoff
ECO_SIGNOFF_ONLY ?=

.PHONY: eco-synth eco-layout eco-gds eco-signoff eco-scan-shift eco-equivalence

eco_env = LAYOUT_NETLIST=$(ECO_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_BUILD=$(ECO_LAYOUT_DIR) \
	LAYOUT_HOOKS=tools/layout_hooks.tcl ECO_BASE=$(ECO_BASE_DIR)/final.odb

# A stage that fails leaves no database behind, so make starts it again.
define eco_stage
	@mkdir -p $(ECO_LAYOUT_DIR)
	@rm -f $(ECO_LAYOUT_DIR)/$(2).odb $(ECO_LAYOUT_DIR)/$(2).def
	$(eco_env) $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit \
	    -log $(ECO_LAYOUT_DIR)/$(1).log flow/$(1).tcl > /dev/null 2>&1 \
	    || { tail -20 $(ECO_LAYOUT_DIR)/$(1).log; rm -f $(ECO_LAYOUT_DIR)/$(2).odb $(ECO_LAYOUT_DIR)/$(2).def; exit 1; }
	@grep -h -E '^(eco[a-z_ ]*|scan|route):|^worst slack|^tns|^Design area' $(ECO_LAYOUT_DIR)/$(1).log || true
endef

# SYNTHESIS
# The synthesis include, with the ECO chip's description and folder, in a
# make of its own whose rules stand alone.
eco-synth: $(ECO_NETLIST)

ifneq ($(abspath $(ECO_SYNTH_DIR)),$(abspath $(SYNTH_DIR)))
$(ECO_SYNTH_DIR)/synth.done: $(ECO_DESIGN) $(ECO_RTL) $(SYNTH_SDC) constraints/tmrx_common.sdc tools/synth.tcl tools/synth.mk
	$(MAKE) --no-print-directory DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_SYNTH_DIR) synth

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/synth.done ;
endif

# ECO STAGES
# In the make that runs the layout flow's last stages on the ECO folder,
# the layout include's rules stand alone.
ifneq ($(abspath $(ECO_LAYOUT_DIR)),$(abspath $(LAYOUT_DIR)))
$(ECO_LAYOUT_DIR)/eco_unit.txt: $(ECO_NETLIST) $$(call content,flow/eco_unit.tcl $(ECO_COMMON))
	@rm -f $@
	$(call eco_stage,eco_unit,eco_unit)
	@test -f $@

# the same record of release 1.0's netlist, with the functions that the
# old unit's boundary nets carried
$(ECO_LAYOUT_DIR)/eco_base_unit.txt: $(LAYOUT_NETLIST) $$(call content,flow/eco_unit.tcl $(ECO_COMMON))
	@rm -f $@
	@mkdir -p $(ECO_LAYOUT_DIR)
	LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_BUILD=$(ECO_LAYOUT_DIR) LAYOUT_HOOKS=tools/layout_hooks.tcl ECO_UNIT_RECORD=$@ \
	    $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(ECO_LAYOUT_DIR)/eco_base_unit.log flow/eco_unit.tcl \
	    > /dev/null 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/eco_base_unit.log; rm -f $@; exit 1; }
	@grep -h '^eco unit:' $(ECO_LAYOUT_DIR)/eco_base_unit.log

$(ECO_LAYOUT_DIR)/eco_netlist.odb: $(ECO_BASE_DIR)/final.odb $(ECO_LAYOUT_DIR)/eco_unit.txt $(ECO_LAYOUT_DIR)/eco_base_unit.txt \
                                   $$(call content,flow/eco_netlist.tcl flow/scan_replace.tcl)
	$(call eco_stage,eco_netlist,eco_netlist)

$(ECO_LAYOUT_DIR)/eco_place.odb: $(ECO_LAYOUT_DIR)/eco_netlist.odb $$(call content,flow/eco_place.tcl)
	$(call eco_stage,eco_place,eco_place)

$(ECO_LAYOUT_DIR)/eco_clock.odb: $(ECO_LAYOUT_DIR)/eco_place.odb $$(call content,flow/eco_clock.tcl)
	$(call eco_stage,eco_clock,eco_clock)

$(ECO_LAYOUT_DIR)/eco_repair.odb: $(ECO_LAYOUT_DIR)/eco_clock.odb $$(call content,flow/eco_repair.tcl)
	$(call eco_stage,eco_repair,eco_repair)

$(ECO_LAYOUT_DIR)/eco.odb: $(ECO_LAYOUT_DIR)/eco_repair.odb $$(call content,flow/eco_route.tcl)
	$(call eco_stage,eco_route,eco)

# LAYOUT FLOW'S LAST STAGES
# Each target is made by the layout include in a make of its own on the ECO
# folder, where the stage before it counts as old, so that make does not
# look behind the ECO's routing for the layout flow's earlier stages. The
# rules here decide when a target is made again.
eco_tail = rm -f $(3); $(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_LAYOUT_DIR) LAYOUT_NETLIST=$(ECO_NETLIST) \
	ECO_BASE_DIR=$(ECO_BASE_DIR) $(addprefix -o ,$(1)) $(2)

$(ECO_LAYOUT_DIR)/eco_markers.rpt: $(ECO_LAYOUT_DIR)/eco.odb $$(call content,scripts/check_route.tcl)
	$(call eco_tail,$(ECO_LAYOUT_DIR)/eco.odb,$@,$@)

$(ECO_LAYOUT_DIR)/patch.odb: $(ECO_LAYOUT_DIR)/eco.odb $(ECO_LAYOUT_DIR)/eco_markers.rpt $$(call content,flow/patch.tcl)
	$(call eco_tail,$(ECO_LAYOUT_DIR)/eco.odb $(ECO_LAYOUT_DIR)/eco_markers.rpt,$@,$@)

$(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.odb $(ECO_LAYOUT_DIR)/final.v &: $(ECO_LAYOUT_DIR)/patch.odb \
                                                                                     $$(call content,flow/final.tcl)
	$(call eco_tail,$(ECO_LAYOUT_DIR)/patch.odb,$(ECO_LAYOUT_DIR)/final.def,$(ECO_LAYOUT_DIR)/final.def)

$(ECO_LAYOUT_DIR)/final.gds: $(ECO_LAYOUT_DIR)/final.def $$(call content,scripts/stream_gds.py scripts/fill_gds.py)
	$(call eco_tail,$(ECO_LAYOUT_DIR)/final.def,$@,$@)
endif

eco-layout: $(ECO_LAYOUT_DIR)/eco.odb

eco-gds: $(ECO_LAYOUT_DIR)/final.gds

# CHECKS
# The sign-off command on the ECO chip, all of it or the checks of
# ECO_SIGNOFF_ONLY, then scan shift through the ECO's final netlist.
eco-signoff: $(ECO_LAYOUT_DIR)/final.gds $(ECO_LAYOUT_DIR)/final.def $(ECO_NETLIST)
	@mkdir -p $(ECO_SIGNOFF_DIR)
	signoff run $(ECO_SIGNOFF) --out $(ECO_SIGNOFF_DIR) $(if $(ECO_SIGNOFF_ONLY),--only $(ECO_SIGNOFF_ONLY)) \
	    2>&1 | tee $(ECO_SIGNOFF_DIR).txt
	@tail -1 $(ECO_SIGNOFF_DIR).txt | grep -q -E '^SIGNOFF (PASS|OPEN|PARTIAL)'

eco-scan-shift: $(ECO_LAYOUT_DIR)/final.v
	python3 scripts/scan_shift.py --build build/eco/scan --chains $(ECO_LAYOUT_DIR)/scan_chains.txt \
	    --netlist $(ECO_LAYOUT_DIR)/final.v

# The ECO's final netlist against the ECO chip's synthesized netlist. The
# make below takes the ECO chip's synthesis folder, which would make the
# ECO's netlist the layout flow's and start that flow again in LAYOUT_DIR
# on release 1.0's database, so it keeps the layout netlist and takes every
# netlist and database as it stands (make passes no -o on).
eco-equivalence: $(ECO_LAYOUT_DIR)/final.v $(ECO_NETLIST)
	$(MAKE) --no-print-directory DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_SYNTH_DIR) LAYOUT_NETLIST=$(LAYOUT_NETLIST) \
	    -o $(ECO_LAYOUT_DIR)/final.v -o $(ECO_NETLIST) -o $(ECO_BASE_DIR)/final.odb \
	    EQ_NETLIST=$(ECO_LAYOUT_DIR)/final.v EQ_NAME=eco eqcheck-netlist

# BAD INPUTS
# Each case feeds ECO stages a spoiled record of the good run in a folder of
# its own, and passes only when a stage fails with a message that names the
# fault: a boundary net whose function no net carries, a flop left without
# a clock, a chain broken at a slot.
ECO_BAD_DIR ?= build/eco_bad
ECO_BAD_CASES := signature clock chain

eco_bad_stage = LAYOUT_NETLIST=$(ECO_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_BUILD=$(1) LAYOUT_HOOKS=tools/layout_hooks.tcl \
	ECO_BASE=$(ECO_BASE_DIR)/final.odb $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(1)/$(2).log \
	flow/$(2).tcl > /dev/null 2>&1

.PHONY: eco-bad
eco-bad:
	@for record in eco_unit.txt eco_base_unit.txt eco_chains.txt eco_trees.txt eco_place.odb; do \
	    test -f $(ECO_LAYOUT_DIR)/$$record || { echo "eco-bad: no $(ECO_LAYOUT_DIR)/$$record of a good run"; exit 1; }; \
	done
	@status=0; \
	for kind in $(ECO_BAD_CASES); do \
	    dir=$(ECO_BAD_DIR)/$$kind; rm -rf $$dir; mkdir -p $$dir; \
	    cp $(ECO_LAYOUT_DIR)/eco_unit.txt $(ECO_LAYOUT_DIR)/eco_base_unit.txt $$dir/; \
	    case $$kind in \
	        signature) fault=$$(python3 tests/cases/eco_bad_records.py signature $(ECO_LAYOUT_DIR)/eco_unit.txt $$dir/eco_unit.txt) \
	                   && expect="no net of the start database carries $$fault, which the new unit reads"; \
	                   stages="eco_netlist eco_place eco_clock";; \
	        clock) fault=$$(python3 tests/cases/eco_bad_records.py clock $(ECO_LAYOUT_DIR)/eco_unit.txt $$dir/eco_unit.txt) \
	               && expect="$$fault is clocked from unclocked"; \
	               stages="eco_netlist eco_place eco_clock";; \
	        chain) fault=$$(python3 tests/cases/eco_bad_records.py chain $(ECO_LAYOUT_DIR)/eco_chains.txt $$dir/eco_chains.txt) \
	               && expect="scan: chain $${fault##* } goes on to 0 elements"; \
	               cp $(ECO_LAYOUT_DIR)/eco_trees.txt $$dir/; ln -s $(abspath $(ECO_LAYOUT_DIR))/eco_place.odb $$dir/eco_place.odb; \
	               stages="eco_clock";; \
	    esac; \
	    [ -n "$$fault" ] || { echo "eco-bad: $$kind: no bad record written"; status=1; continue; }; \
	    failed=""; \
	    for stage in $$stages; do \
	        $(call eco_bad_stage,$$dir,$$stage) || { failed=$$stage; break; }; \
	    done; \
	    if [ -z "$$failed" ]; then \
	        echo "eco-bad: $$kind: the stages passed a record with $$fault spoiled"; status=1; \
	    elif grep -q -F "$$expect" $$dir/$$failed.log; then \
	        grep -h -F "$$expect" $$dir/$$failed.log | cut -c1-240; \
	        echo "eco-bad: $$kind: $$failed failed on $$fault, as it must"; \
	    else \
	        tail -3 $$dir/$$failed.log; echo "eco-bad: $$kind: $$failed failed without naming $$fault"; status=1; \
	    fi; \
	done; exit $$status
