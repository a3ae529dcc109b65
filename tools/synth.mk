# SYNTHESIS
DESIGN_JSON ?= design.json
BUILD_ROOT ?= build
comma := ,
empty :=
space := $(empty) $(empty)
quoted_list = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))
PDK_ROOT ?= /opt/pdk
SG13G2_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref

design_field = $(shell python3 -c 'import json; value = json.load(open("$(DESIGN_JSON)"))$(1); print(" ".join(value) if isinstance(value, list) else value)')

SYNTH_TOP ?= $(call design_field,["top"])
SYNTH_RTL ?= $(call design_field,["files"])
SYNTH_INCLUDE ?= $(call design_field,["inc"])
SYNTH_CLOCKS ?= $(shell python3 -c 'import json; print(" ".join(clock["port"] for clock in json.load(open("$(DESIGN_JSON)"))["clocks"]))')
SYNTH_SDC ?= constraints/tmrx_func.sdc
SYNTH_THREADS ?= 4
SYNTH_DIR ?= $(BUILD_ROOT)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_DONE = $(SYNTH_DIR)/synth.done
SYNTH_PARAMETERS ?=

# units kept apart in synthesis so that the netlist names their cells
SYNTH_UNITS ?= tmrx_lane_rx tmrx_lane_fifo tmrx_host_rx tmrx_regs tmrx_iq_align tmrx_agc \
               tmrx_cordic tmrx_discriminator tmrx_pd_fir tmrx_equalizer tmrx_bitsync \
               tmrx_trellis tmrx_snapshot tmrx_out_framer tmrx_out_port

SYNTH_SRAMS := RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
SYNTH_LIBERTY := $(SG13G2_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(SG13G2_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                 $(foreach sram,$(SYNTH_SRAMS),$(SG13G2_REF)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

.PHONY: synth eqcheck eqcheck-rtl eqcheck-netlist

synth: $(SYNTH_NETLIST)

# A run that gives the same netlist, byte for byte, puts the old file back, so the layout
# stages behind it do not start again for a change of reports alone.
$(SYNTH_NETLIST): $(SYNTH_DONE) ;

$(SYNTH_DONE): $(DESIGN_JSON) $(SYNTH_RTL) $(SYNTH_SDC) constraints/tmrx_common.sdc tools/synth.tcl tools/synth.mk
	@mkdir -p $(SYNTH_DIR)
	@if [ -f $(SYNTH_NETLIST) ]; then mv $(SYNTH_NETLIST) $(SYNTH_DIR)/previous.v; fi
	env SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(SYNTH_TOP) SYNTH_RTL="$(SYNTH_RTL)" SYNTH_INCLUDE="$(SYNTH_INCLUDE)" \
	    SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_UNITS="$(SYNTH_UNITS)" \
	    SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_LIBERTY="$(SYNTH_LIBERTY)" PDK_ROOT=$(PDK_ROOT) \
	    gatesyn tools/synth.tcl 2> $(SYNTH_DIR)/synth.log || { tail -20 $(SYNTH_DIR)/synth.log; rm -f $(SYNTH_DIR)/previous.v; exit 1; }
	@if cmp -s $(SYNTH_NETLIST) $(SYNTH_DIR)/previous.v; then mv $(SYNTH_DIR)/previous.v $(SYNTH_NETLIST); fi
	@rm -f $(SYNTH_DIR)/previous.v
	@grep -E 'FLOW-04[0-6]|PROOF-001' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/units.txt
	@touch $@

# EQUIVALENCE
# eqcheck proves the synthesized netlist against the RTL and, where EQ_NETLIST names another
# netlist (the placed one, EQ_NETLIST=build/layout/detail_place.v EQ_NAME=placed), that one
# against the synthesized netlist, so the two proofs carry it back to the RTL. Both hold
# scan_en at 0 and tie the scan outputs low in a copy of each netlist, as the RTL drives them
# before the chains are stitched, so the chains are left out.
EQ_DIR = $(SYNTH_DIR)/eqcheck
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_NAME ?= placed
EQ_LIBERTY = $(filter-out %sg13g2_io_slow_1p08V_3p0V_125C.lib,$(SYNTH_LIBERTY))

eqcheck: eqcheck-rtl $(if $(filter-out $(SYNTH_NETLIST),$(EQ_NETLIST)),eqcheck-netlist)

# eqcheck refuses links and inputs in its working folder, so each proof runs in the real
# folder with its inputs one level below.
define eqcheck_job
	sed -e "s|@TOP@|$(SYNTH_TOP)|" \
	    -e "s|@LIBERTY@|$(call quoted_list,$(3))|" \
	    -e "s|@CLOCKS@|$(call quoted_list,$(SYNTH_CLOCKS))|" \
	    -e "s|@THREADS@|$(SYNTH_THREADS)|" tools/eqcheck/$(1).yaml > $(EQ_DIR)/$(2)/job.yaml
	cd $$(realpath $(EQ_DIR)/$(2)) && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -h 'Verdict' run.log; exit $$status; }
endef

# The pads stay Liberty cells here, boxes that match by name on both sides. An x of the RTL
# may take any value (golden_x: dont_care); the reference's findings list each such place,
# and the recipe prints them.
eqcheck-rtl: $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)/rtl
	mkdir -p $(EQ_DIR)/rtl/in
	gatesyn ref --top $(SYNTH_TOP) $(addprefix --lib ,$(SYNTH_LIBERTY)) $(addprefix -I ,$(SYNTH_INCLUDE)) \
	    --all-boxes --findings $(EQ_DIR)/rtl/in/reference.findings -o $(EQ_DIR)/rtl/in/reference.v $(SYNTH_RTL) \
	    2> $(EQ_DIR)/rtl/reference.log || { tail -20 $(EQ_DIR)/rtl/reference.log; exit 1; }
	@awk '$$1 == "x" || $$1 == "undriven" || $$1 == "full_case" || $$1 == "parallel_case" {print "reference finding: " $$0}' \
	    $(EQ_DIR)/rtl/in/reference.findings
	python3 tools/eqcheck/tie_ports.py $(SYNTH_NETLIST) $(EQ_DIR)/rtl/in/netlist.v $(SYNTH_TOP) scan_out
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/rtl/in/stages
	$(call eqcheck_job,rtl,rtl,$(SYNTH_LIBERTY))

# The signal pads enter both netlists as the buffers of tools/eqcheck/pads.v. As Liberty
# cells they would be boxes with free outputs, and scan_en, held at its port, would not reach
# the scan flops behind its pad.
eqcheck-netlist: $(SYNTH_NETLIST) $(EQ_NETLIST) | eqcheck-rtl
	rm -rf $(EQ_DIR)/$(EQ_NAME)
	mkdir -p $(EQ_DIR)/$(EQ_NAME)/in
	python3 tools/eqcheck/tie_ports.py $(SYNTH_NETLIST) $(EQ_DIR)/$(EQ_NAME)/in/golden.v $(SYNTH_TOP) scan_out
	python3 tools/eqcheck/tie_ports.py $(EQ_NETLIST) $(EQ_DIR)/$(EQ_NAME)/in/netlist.v $(SYNTH_TOP) scan_out
	cp tools/eqcheck/pads.v $(EQ_DIR)/$(EQ_NAME)/in/pads.v
	$(call eqcheck_job,netlist,$(EQ_NAME),$(EQ_LIBERTY))

# the flow's name for the proof, used outside this folder
.PHONY: equivalence
equivalence: eqcheck
