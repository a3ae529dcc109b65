# LAYOUT
# Each stage is a laypnr session that reads the database of the stage before
# and saves its own, with a DEF beside it, in LAYOUT_DIR.
LAYPNR ?= laypnr
OPENROAD ?= openroad
LAYOUT_DIR ?= $(BUILD_ROOT)/layout
LAYOUT_THREADS ?= 8
LAYOUT_NETLIST ?= $(or $(SYNTH_NETLIST),$(BUILD_ROOT)/synth/tmrx_chip.v)
SIGNOFF_CONFIG ?= signoff/tmrx.toml
LAYOUT_SDC ?= flow/flow.sdc
LAYOUT_STAGES := floorplan pdn global_place repair detail_place cts global_route detail_route eco patch
LAYOUT_COMMON := flow/settings.tcl flow/common.tcl
LAYOUT_CONSTRAINTS := $(LAYOUT_SDC) constraints/tmrx_func.sdc constraints/tmrx_common.sdc
LAYOUT_MODE_SDCS ?= constraints/tmrx_func.sdc constraints/tmrx_shift.sdc

# Committed inputs count by content through the top Makefile's stamps. Its
# content function is defined after this file is read, so those prerequisites
# are expanded a second time.
.SECONDEXPANSION:

# With LAYOUT_CAPTURE_HOLD set, the layout's constraints also hold the
# crossings into core_clk to scan capture's hold.
LAYOUT_CAPTURE_HOLD ?=

# With LAYOUT_REMOVE_SYNTH_BUFFERS set, the floorplan takes synthesis's buffers out
# before it counts the area, and the repair after placement buffers again.
LAYOUT_REMOVE_SYNTH_BUFFERS ?=

layout_env = LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_BUILD=$(LAYOUT_DIR) LAYOUT_HOOKS=tools/layout_hooks.tcl \
	$(if $(LAYOUT_CAPTURE_HOLD),LAYOUT_CAPTURE_HOLD=1) $(if $(LAYOUT_REMOVE_SYNTH_BUFFERS),LAYOUT_REMOVE_SYNTH_BUFFERS=1)

# A stage that fails leaves no database behind, so make starts it again.
define layout_stage
	@mkdir -p $(LAYOUT_DIR)
	@rm -f $(LAYOUT_DIR)/$(1).odb $(LAYOUT_DIR)/$(1).def
	$(layout_env) $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit \
	    -log $(LAYOUT_DIR)/$(1).log flow/$(1).tcl > /dev/null 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/$(1).log; rm -f $(LAYOUT_DIR)/$(1).odb $(LAYOUT_DIR)/$(1).def; exit 1; }
	@grep -h -E '^(floorplan|region|power grid|scan|macro|lane bias|route|eco|patch):|^worst slack|^tns|^Design area' $(LAYOUT_DIR)/$(1).log || true
endef

.PHONY: layout layout-route layout-gds layout-views layout-audit layout-audit-bad layout-clocks layout-clocks-bad layout-utilization layout-route-check layout-signoff layout-report layout-picture layout-check layout-check-bad layout-early layout-clean layout-register-paths

layout: $(LAYOUT_DIR)/detail_place.odb

layout-route: $(LAYOUT_DIR)/patch.odb

$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_NETLIST) $$(call content,$(LAYOUT_CONSTRAINTS) flow/floorplan.tcl flow/scan_replace.tcl flow/port_registers.tcl $(LAYOUT_COMMON) tools/layout_hooks.tcl)
	$(call layout_stage,floorplan)

$(LAYOUT_DIR)/pdn.odb: $(LAYOUT_DIR)/floorplan.odb $$(call content,flow/pdn.tcl)
	$(call layout_stage,pdn)

$(LAYOUT_DIR)/global_place.odb: $(LAYOUT_DIR)/pdn.odb $$(call content,flow/global_place.tcl flow/scan_stitch.tcl)
	$(call layout_stage,global_place)

$(LAYOUT_DIR)/repair.odb: $(LAYOUT_DIR)/global_place.odb $$(call content,flow/repair.tcl)
	$(call layout_stage,repair)

# The placed netlist, without physical-only cells, is the one that the
# equivalence check proves.
$(LAYOUT_DIR)/detail_place.odb $(LAYOUT_DIR)/detail_place.v &: $(LAYOUT_DIR)/repair.odb $$(call content,flow/detail_place.tcl)
	$(call layout_stage,detail_place)

$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/detail_place.odb $$(call content,flow/cts.tcl)
	$(call layout_stage,cts)

$(LAYOUT_DIR)/global_route.odb: $(LAYOUT_DIR)/cts.odb $$(call content,flow/global_route.tcl)
	$(call layout_stage,global_route)

$(LAYOUT_DIR)/detail_route.odb: $(LAYOUT_DIR)/global_route.odb $$(call content,flow/detail_route.tcl)
	$(call layout_stage,detail_route)

$(LAYOUT_DIR)/eco.odb: $(LAYOUT_DIR)/detail_route.odb $$(call content,flow/eco.tcl)
	$(call layout_stage,eco)

# The open router's checker reads the ECO's DEF, since the layout tool's own
# checker misses a few notches at pins, and the patch stage closes them.
route_check = CHECK_DEF=$(1) CHECK_MARKERS=$(2) $(OPENROAD) -no_init -no_splash -threads $(LAYOUT_THREADS) \
	-exit scripts/check_route.tcl > $(2:.rpt=.log) 2>&1

$(LAYOUT_DIR)/eco_markers.rpt: $(LAYOUT_DIR)/eco.odb $$(call content,scripts/check_route.tcl)
	$(call route_check,$(LAYOUT_DIR)/eco.def,$@) || { tail -5 $(@:.rpt=.log); rm -f $@; exit 1; }
	@grep -h '^route check' $(@:.rpt=.log)

$(LAYOUT_DIR)/patch.odb: $(LAYOUT_DIR)/eco.odb $(LAYOUT_DIR)/eco_markers.rpt $$(call content,flow/patch.tcl)
	$(call layout_stage,patch)

# FINAL DATABASE AND GDS
# The sign-off reads final.def and the GDS. The stream merges the kit's cell
# layouts and its seal ring, and an own tiled fill adds the density fill.
KLAYOUT ?= klayout
PYTHON_EXE ?= python3
KLAYOUT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LAYOUT_SRAMS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
LAYOUT_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
               $(foreach sram,$(LAYOUT_SRAMS),$(SRAM_VIEWS)/lef/$(sram).lef)
LAYOUT_GDS := $(addprefix $(PLATFORM_DIR)/gds/,sg13g2_stdcell.gds sg13g2_io.gds bondpad_70x70.gds) \
              $(foreach sram,$(LAYOUT_SRAMS),$(SRAM_VIEWS)/gds/$(sram).gds)
klayout_kit = KLAYOUT_PATH=$(KLAYOUT_KIT) PDK=ihp-sg13g2 $(KLAYOUT) -n sg13g2 -zz

$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final_nominal.spef &: $(LAYOUT_DIR)/patch.odb $$(call content,flow/final.tcl)
	$(call layout_stage,final)

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def $$(call content,scripts/stream_gds.py scripts/fill_gds.py)
	@mkdir -p $(LAYOUT_DIR)/gds
	die=$$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit, $$8 / unit; exit}' $(LAYOUT_DIR)/final.def); \
	$(klayout_kit) -r $(KLAYOUT_KIT)/tech/scripts/sealring.py -rd width=$${die% *} -rd height=$${die#* } \
	    -rd output=$(abspath $(LAYOUT_DIR)/gds/sealring.gds) > $(LAYOUT_DIR)/gds/sealring.log 2>&1
	$(PYTHON_EXE) scripts/stream_gds.py --def $(LAYOUT_DIR)/final.def --top $(SYNTH_TOP) --tech $(PLATFORM_DIR)/sg13g2.lyt \
	    $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(LAYOUT_GDS)) --seal $(LAYOUT_DIR)/gds/sealring.gds \
	    --output $(LAYOUT_DIR)/gds/merged.gds
	$(PYTHON_EXE) scripts/fill_gds.py --processes $(LAYOUT_THREADS) $(LAYOUT_DIR)/gds/merged.gds $(LAYOUT_DIR)/gds/filled.gds \
	    > $(LAYOUT_DIR)/gds/fill.log 2>&1 || { tail -5 $(LAYOUT_DIR)/gds/fill.log; exit 1; }
	@grep -h 'covers' $(LAYOUT_DIR)/gds/fill.log
	mv $(LAYOUT_DIR)/gds/filled.gds $@

layout-gds: $(LAYOUT_DIR)/final.gds

# HAND-OFF VIEWS
# A Liberty view and a SPEF file per corner, each corner in a session of its
# own, the abstract, the final netlist, the GDS and the constraints of each
# mode, all in LAYOUT_DIR/views.
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift

layout-views: $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.v \
              flow/views.tcl flow/write_sdc.tcl scripts/scale_spef.py $(LAYOUT_COMMON)
	@rm -rf $(LAYOUT_DIR)/views
	@mkdir -p $(LAYOUT_DIR)/views
	@for corner in $(VIEW_CORNERS); do \
	    VIEW_CORNER=$$corner $(layout_env) $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit \
	        -log $(LAYOUT_DIR)/views_$$corner.log flow/views.tcl > /dev/null 2>&1 \
	        || { tail -5 $(LAYOUT_DIR)/views_$$corner.log; exit 1; }; \
	    grep -h '^views:' $(LAYOUT_DIR)/views_$$corner.log; \
	done
	@for mode in $(VIEW_MODES); do \
	    VIEW_MODE=$$mode $(layout_env) $(LAYPNR) -no_splash -exit -log $(LAYOUT_DIR)/sdc_$$mode.log \
	        flow/write_sdc.tcl > /dev/null 2>&1 || { tail -5 $(LAYOUT_DIR)/sdc_$$mode.log; exit 1; }; \
	done
	cp $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/views/$(SYNTH_TOP).v
	cp $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/views/$(SYNTH_TOP).gds
	@ls -l $(LAYOUT_DIR)/views

# CI AUDIT
# Supply pins, macros, names and legal placement on the placed database (or
# AUDIT_STAGE), then each mode's constraints: names that match nothing and
# unconstrained endpoints.
AUDIT_STAGE ?= detail_place

layout-audit: $(LAYOUT_DIR)/$(AUDIT_STAGE).odb $(LAYOUT_DIR)/detail_place.v scripts/audit_placement.tcl
	@status=0; \
	for sdc in "" $(LAYOUT_MODE_SDCS); do \
	    AUDIT_SDC=$$sdc AUDIT_DB=$(LAYOUT_DIR)/$(AUDIT_STAGE).odb $(layout_env) $(LAYPNR) -threads $(LAYOUT_THREADS) \
	        -no_splash -exit scripts/audit_placement.tcl > $(LAYOUT_DIR)/audit$${sdc:+_$$(basename $$sdc .sdc)}.log 2>&1 || status=1; \
	    grep -h -E '^(pass|FAIL|Error)' $(LAYOUT_DIR)/audit$${sdc:+_$$(basename $$sdc .sdc)}.log \
	        || { echo "FAIL audit printed no result"; status=1; }; \
	done; exit $$status

# The audit must fail on a moved macro, an open supply pin, a name that
# matches nothing and an output without delay.
layout-audit-bad: $(LAYOUT_DIR)/detail_place.odb scripts/audit_placement.tcl
	@mkdir -p $(LAYOUT_DIR)/audit_bad
	AUDIT_GOOD_DB=$(LAYOUT_DIR)/detail_place.odb AUDIT_BAD_DB=$(LAYOUT_DIR)/audit_bad/bad.odb $(layout_env) \
	    $(LAYPNR) -no_splash -exit tests/cases/audit_bad_placement.tcl > $(LAYOUT_DIR)/audit_bad/make.log 2>&1
	@status=0; \
	for case in "AUDIT_DB=$(LAYOUT_DIR)/audit_bad/bad.odb" \
	            "AUDIT_DB=$(LAYOUT_DIR)/detail_place.odb AUDIT_SDC=tests/cases/audit_bad_constraints.sdc"; do \
	    if env $$case $(layout_env) $(LAYPNR) -no_splash -exit scripts/audit_placement.tcl \
	        > $(LAYOUT_DIR)/audit_bad/audit.log 2>&1; then \
	        echo "audit passed a bad input: $$case"; status=1; \
	    else grep -h '^FAIL' $(LAYOUT_DIR)/audit_bad/audit.log; fi; \
	done; exit $$status

# timing, congestion and IR drop of the placed design
layout-report: $(LAYOUT_DIR)/detail_place.odb flow/report_place.tcl flow/report_ir.tcl
	$(layout_env) $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit \
	    -log $(LAYOUT_DIR)/report_place.log flow/report_place.tcl > /dev/null
	$(layout_env) $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit \
	    -log $(LAYOUT_DIR)/report_ir.log flow/report_ir.tcl > /dev/null
	@grep -h -E '^worst slack|^tns|^Design area|GRT-9011|Percentage drop|^Net  ' \
	    $(LAYOUT_DIR)/report_place.log $(LAYOUT_DIR)/report_ir.log

# pictures of the die at PICTURE_STAGE, plain and with the estimated
# congestion; doc/layout.png is the plain picture of the final stage
PICTURE_STAGE ?= final

layout-picture: $(LAYOUT_DIR)/$(PICTURE_STAGE).def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/$(PICTURE_STAGE).def PICTURE_PNG=$(LAYOUT_DIR)/layout.png \
	    $(OPENROAD) -no_init -no_splash -exit scripts/layout_picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/$(PICTURE_STAGE).def PICTURE_PNG=$(LAYOUT_DIR)/congestion.png \
	    PICTURE_CONGESTION=1 $(OPENROAD) -no_init -no_splash -exit scripts/layout_picture.tcl >> $(LAYOUT_DIR)/picture.log 2>&1
	@echo "pictures: $(LAYOUT_DIR)/layout.png $(LAYOUT_DIR)/congestion.png"

# floorplan and scan targets of the placed design and the flow's settings
layout-check: $(LAYOUT_DIR)/detail_place.odb scripts/check_floorplan.tcl
	LAYOUT_BUILD=$(LAYOUT_DIR) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# the same check must fail on settings that break the targets
layout-check-bad: $(LAYOUT_DIR)/detail_place.odb scripts/check_floorplan.tcl
	@if LAYOUT_BUILD=$(LAYOUT_DIR) CHECK_SETTINGS=tests/cases/floorplan_bad_settings.tcl \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl; then \
	    echo "floorplan check passed bad settings"; exit 1; \
	else echo "floorplan check failed bad settings, as it must"; fi

# early sign-off on the DEF that the placement stage wrote beside its database
layout-early: $(LAYOUT_DIR)/detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/detail_place.def

# CLOCK AND PORT REPORTS
# Insertion and skew per clock, and the data-to-clock skew of the lanes and
# the out port, in function mode at slow and fast. REPORT_STAGE picks the
# database, and a routed one is extracted.
REPORT_STAGE ?= cts
REPORT_PARASITICS ?= $(if $(filter cts detail_place,$(REPORT_STAGE)),placement,extract)
REPORT_CORNERS ?= slow fast

layout-clocks: $(LAYOUT_DIR)/$(REPORT_STAGE).odb scripts/report_clocks.tcl scripts/report_port_skew.tcl
	@mkdir -p $(LAYOUT_DIR)/reports
	@status=0; \
	for corner in $(REPORT_CORNERS); do \
	    for report in clocks port_skew; do \
	        REPORT_STAGE=$(REPORT_STAGE) REPORT_CORNER=$$corner REPORT_PARASITICS=$(REPORT_PARASITICS) \
	        REPORT_OUT=$(LAYOUT_DIR)/reports/$${report}_$(REPORT_STAGE)_$$corner.txt $(layout_env) \
	        $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit scripts/report_$$report.tcl \
	            > $(LAYOUT_DIR)/$${report}_$$corner.log 2>&1 || status=1; \
	        cat $(LAYOUT_DIR)/reports/$${report}_$(REPORT_STAGE)_$$corner.txt 2>/dev/null \
	            || { tail -5 $(LAYOUT_DIR)/$${report}_$$corner.log; status=1; }; \
	    done; \
	done; exit $$status

# The reports must fail on a tree with delay cells in front of a few clock
# pins, a lane data pin and an out port pad.
layout-clocks-bad: $(LAYOUT_DIR)/cts.odb scripts/report_clocks.tcl scripts/report_port_skew.tcl
	$(layout_env) $(LAYPNR) -no_splash -exit tests/cases/clock_bad_tree.tcl > $(LAYOUT_DIR)/cts_bad.log 2>&1
	@status=0; \
	for report in clocks port_skew; do \
	    if REPORT_STAGE=cts_bad REPORT_CORNER=slow REPORT_PARASITICS=placement $(layout_env) \
	        $(LAYPNR) -no_splash -exit scripts/report_$$report.tcl > $(LAYOUT_DIR)/$${report}_bad.log 2>&1; then \
	        echo "$$report report passed a bad tree"; status=1; \
	    else grep -h -E 'FAIL' $(LAYOUT_DIR)/$${report}_bad.log; fi; \
	done; exit $$status

# the open router's checker on the final DEF, which must find nothing
layout-route-check: $(LAYOUT_DIR)/final.def scripts/check_route.tcl
	@mkdir -p $(LAYOUT_DIR)/reports
	CHECK_STRICT=1 $(call route_check,$(LAYOUT_DIR)/final.def,$(LAYOUT_DIR)/reports/final_markers.rpt); \
	status=$$?; grep -h -E '^(route check|FAIL)' $(LAYOUT_DIR)/reports/final_markers.log; exit $$status

# SCAN CAPTURE TIMING
# Setup and hold of scan capture on the final database, one corner a
# session, then the three reports read back into one table. The locked
# limits give the capture mode no clock periods or port budgets, so it is
# timed here and not by the sign-off command.
CAPTURE_DIR ?= $(LAYOUT_DIR)/capture
CAPTURE_BAD_DIR ?= $(CAPTURE_DIR)/bad
CAPTURE_SDC ?= constraints/tmrx_capture.sdc
CAPTURE_CORNERS := slow typ fast
capture_session = rm -f $(2).txt; REPORT_CORNER=$(1) REPORT_OUT=$(2).txt CAPTURE_SDC=$(3) \
	$(layout_env) $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(2).log \
	scripts/report_capture.tcl > /dev/null 2>&1
capture_summary = CAPTURE_REPORTS="$(1)" $(layout_env) $(LAYPNR) -no_splash -exit scripts/report_capture.tcl

.PHONY: layout-capture layout-capture-bad

layout-capture: $(LAYOUT_DIR)/final.odb $(CAPTURE_SDC) constraints/tmrx_common.sdc scripts/report_capture.tcl
	@mkdir -p $(CAPTURE_DIR)
	@status=0; \
	for corner in $(CAPTURE_CORNERS); do \
	    $(call capture_session,$$corner,$(CAPTURE_DIR)/capture_$$corner,$(CAPTURE_SDC)) || status=1; \
	    grep -h -E '^(capture report|FAIL|Error)' $(CAPTURE_DIR)/capture_$$corner.log \
	        || { echo "FAIL capture timing at $$corner printed no result"; status=1; }; \
	done; \
	$(call capture_summary,$(foreach corner,$(CAPTURE_CORNERS),$(CAPTURE_DIR)/capture_$(corner).txt)) || status=1; \
	exit $$status

# The capture timing must fail on constraints without adc_q_clk, and the
# summary on a report without its section of worst hold paths. The bad
# inputs are made from the capture constraints and the slow report of
# layout-capture.
layout-capture-bad: $(LAYOUT_DIR)/final.odb scripts/report_capture.tcl
	@mkdir -p $(CAPTURE_BAD_DIR)
	@[ -f $(CAPTURE_DIR)/capture_slow.txt ] \
	    || { echo "layout-capture-bad needs the slow report of layout-capture: $(CAPTURE_DIR)/capture_slow.txt"; exit 1; }
	@sed -e '/adc_q_clk/d' -e 's|\[file join \[file dirname \[info script\]\] tmrx_common.sdc\]|constraints/tmrx_common.sdc|' \
	    $(CAPTURE_SDC) > $(CAPTURE_BAD_DIR)/no_adc_q_clk.sdc
	@awk '/^== worst hold paths/ {skip = 1} /^capture report/ {skip = 0} !skip' $(CAPTURE_DIR)/capture_slow.txt \
	    > $(CAPTURE_BAD_DIR)/no_hold_paths.txt
	@status=0; \
	if $(call capture_session,slow,$(CAPTURE_BAD_DIR)/no_adc_q_clk,$(CAPTURE_BAD_DIR)/no_adc_q_clk.sdc); then \
	    echo "capture timing passed constraints without adc_q_clk"; status=1; \
	else grep -h -E '^(FAIL|Error)' $(CAPTURE_BAD_DIR)/no_adc_q_clk.log | cut -c1-200; \
	    grep -q '^FAIL capture constraints .*: no clock adc_q_clk' $(CAPTURE_BAD_DIR)/no_adc_q_clk.log \
	        || { echo "capture timing failed without naming adc_q_clk"; status=1; }; fi; \
	if $(call capture_summary,$(CAPTURE_BAD_DIR)/no_hold_paths.txt) > $(CAPTURE_BAD_DIR)/no_hold_paths.log 2>&1; then \
	    echo "capture summary passed a report without its hold paths"; status=1; \
	else grep -h '^FAIL' $(CAPTURE_BAD_DIR)/no_hold_paths.log; \
	    grep -q "^FAIL capture report .*: no section 'worst hold paths'" $(CAPTURE_BAD_DIR)/no_hold_paths.log \
	        || { echo "capture summary failed without naming the section"; status=1; }; fi; \
	[ $$status -eq 0 ] && echo "capture timing failed on both bad inputs, as it must"; exit $$status

layout-utilization: $(LAYOUT_DIR)/$(REPORT_STAGE).odb scripts/report_utilization.tcl
	@mkdir -p $(LAYOUT_DIR)/reports
	REPORT_STAGE=$(REPORT_STAGE) REPORT_OUT=$(LAYOUT_DIR)/reports/utilization_$(REPORT_STAGE).txt $(layout_env) \
	    $(LAYPNR) -no_splash -exit scripts/report_utilization.tcl > $(LAYOUT_DIR)/utilization.log 2>&1; \
	status=$$?; cat $(LAYOUT_DIR)/reports/utilization_$(REPORT_STAGE).txt 2>/dev/null || tail -5 $(LAYOUT_DIR)/utilization.log; exit $$status

# SIGN-OFF
# The sign-off command reads final.def and final.gds, so the top Makefile's
# signoff target builds them first. layout-signoff runs the command and the
# layout's own checks on the routed chip, and fails if any of them fails.
signoff: $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v

layout-signoff: $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v
	@mkdir -p $(LAYOUT_DIR)/reports
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) 2>&1 | tee $(LAYOUT_DIR)/reports/signoff.txt; \
	tail -1 $(LAYOUT_DIR)/reports/signoff.txt | grep -q -E '^SIGNOFF (PASS|OPEN)' || status=1; \
	for target in layout-audit layout-clocks layout-utilization layout-route-check; do \
	    $(MAKE) --no-print-directory $$target REPORT_STAGE=final AUDIT_STAGE=final || status=1; \
	done; exit $$status

layout-clean:
	rm -rf $(LAYOUT_DIR)

# Worst flop-to-flop path in core_clk at the slow corner, extracted as the
# other reports are.
layout-register-paths: $(LAYOUT_DIR)/final.odb scripts/report_register_paths.tcl
	@mkdir -p $(LAYOUT_DIR)/reports
	@REPORT_CORNER=slow REPORT_PARASITICS=extract $(layout_env) $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit \
	    -log $(LAYOUT_DIR)/reports/register_paths.log scripts/report_register_paths.tcl > /dev/null 2>&1 \
	    || { grep -h -E '^(FAIL|Error)' $(LAYOUT_DIR)/reports/register_paths.log; exit 1; }
	@grep -h -E "^(register|equalizer) path" $(LAYOUT_DIR)/reports/register_paths.log \
	    || { echo "FAIL register paths: no result in $(LAYOUT_DIR)/reports/register_paths.log"; exit 1; }
