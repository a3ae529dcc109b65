# SYNTHESIS
DESIGN_JSON ?= design.json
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
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_PARAMETERS ?=

# units kept apart in synthesis so that the netlist names their cells
SYNTH_UNITS ?= tmrx_lane_rx tmrx_lane_fifo tmrx_host_rx tmrx_regs tmrx_iq_align tmrx_agc \
               tmrx_cordic tmrx_discriminator tmrx_pd_fir tmrx_equalizer tmrx_bitsync \
               tmrx_trellis tmrx_snapshot tmrx_out_framer tmrx_out_port

SYNTH_SRAMS := RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
SYNTH_LIBERTY := $(SG13G2_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(SG13G2_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                 $(foreach sram,$(SYNTH_SRAMS),$(SG13G2_REF)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

.PHONY: synth eqcheck

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(DESIGN_JSON) $(SYNTH_RTL) $(SYNTH_SDC) constraints/tmrx_common.sdc tools/synth.tcl tools/synth.mk
	@mkdir -p $(SYNTH_DIR)
	env SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(SYNTH_TOP) SYNTH_RTL="$(SYNTH_RTL)" SYNTH_INCLUDE="$(SYNTH_INCLUDE)" \
	    SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_UNITS="$(SYNTH_UNITS)" \
	    SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_LIBERTY="$(SYNTH_LIBERTY)" PDK_ROOT=$(PDK_ROOT) \
	    gatesyn tools/synth.tcl 2> $(SYNTH_DIR)/synth.log || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-6]|PROOF-001' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/units.txt

# EQUIVALENCE
# EQ_NETLIST is the netlist to prove against the RTL, the synthesized one by default; the
# placed netlist goes in with EQ_NETLIST=build/layout/... EQ_NAME=layout. The scan outputs are
# tied low in a copy of it, as the RTL drives them before the chains are stitched, and scan_en
# is held at 0, so the chains are left out of the proof.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_NAME ?= synth
EQ_DIR = $(SYNTH_DIR)/eqcheck/$(EQ_NAME)
EQ_HINTS ?= $(if $(filter $(SYNTH_NETLIST),$(EQ_NETLIST)),$(SYNTH_DIR)/stages)

# eqcheck refuses links and inputs in its working folder, so it runs in the real folder
# with its inputs one level below.
eqcheck: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(SYNTH_TOP) $(addprefix --lib ,$(SYNTH_LIBERTY)) $(addprefix -I ,$(SYNTH_INCLUDE)) \
	    --all-boxes --findings $(EQ_DIR)/in/reference.findings -o $(EQ_DIR)/in/reference.v $(SYNTH_RTL) \
	    2> $(EQ_DIR)/reference.log || { tail -20 $(EQ_DIR)/reference.log; exit 1; }
	python3 tools/eqcheck/tie_ports.py $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v $(SYNTH_TOP) scan_out
	$(if $(EQ_HINTS),cp -r $(EQ_HINTS) $(EQ_DIR)/in/stages)
	sed -e "s|@TOP@|$(SYNTH_TOP)|" \
	    -e "s|@LIBERTY@|$(call quoted_list,$(SYNTH_LIBERTY))|" \
	    -e "s|@CLOCKS@|$(call quoted_list,$(SYNTH_CLOCKS))|" \
	    -e "s|@HINTS@|$(if $(EQ_HINTS),'in/stages')|" \
	    -e "s|@THREADS@|$(SYNTH_THREADS)|" tools/eqcheck/job.yaml > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -h 'Verdict' run.log; exit $$status; }
