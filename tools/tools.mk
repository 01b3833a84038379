# Synthesis and equivalence recipes, included by the top-level Makefile

PDK_ROOT ?= /opt/pdk
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RAMS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
STDCELL_SLOW_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SLOW_LIBS := $(STDCELL_SLOW_LIB) $(foreach ram,$(RAMS),$(KIT_REF)/sg13g2_sram/lib/$(ram)_slow_1p08V_125C.lib)

LANES ?= 8
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# synthesis
SYNTH_DIR ?= build/synth
SYNTH_THREADS ?= 4
SYNTH_NETLIST := $(SYNTH_DIR)/nembus_aoa.v
SYNTH_SDC := $(SYNTH_DIR)/nembus_aoa.sdc
SYNTH_CONSTRAINTS ?= constraints/func.sdc

.PHONY: synth equivalence

synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

$(SYNTH_NETLIST): tools/synth.tcl $(SYNTH_CONSTRAINTS) $(RTL_FILES)
	@mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(LANES) $(SYNTH_THREADS) $(SYNTH_CONSTRAINTS) $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log

$(SYNTH_SDC): $(SYNTH_CONSTRAINTS)
	@mkdir -p $(SYNTH_DIR)
	cp $< $@

# equivalence of a netlist with the RTL, by default the synthesized one
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_DIR ?= build/equivalence
EQ_THREADS ?= 4
EQ_WALL_S ?= 3600

# The checker refuses inputs in its working folder and paths through links,
# so it runs in the real folder with its inputs copied one level below.
equivalence: $(EQ_NETLIST) $(SYNTH_NETLIST) tools/eqcheck.yaml
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top nembus_aoa -G LANES=$(LANES) $(addprefix --lib ,$(SLOW_LIBS)) \
	    --remove-port scan_out --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES) \
	    > $(EQ_DIR)/ref.log 2>&1 || { tail -n 30 $(EQ_DIR)/ref.log; exit 1; }
	perl -0pe 's/,\s*scan_out(?=[\s,)])//; s/\boutput\s*\[7:0\]\s*scan_out\s*;/wire [7:0] scan_out;/' \
	    $(EQ_NETLIST) > $(EQ_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	cp $(SLOW_LIBS) $(EQ_DIR)/in/
	sed -e 's/@WALL@/$(EQ_WALL_S)/; s/@THREADS@/$(EQ_THREADS)/' tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	    tail -n 20 run.log; echo "eqcheck exit $$status"; exit $$status

# place and route
# The layout stages under flow/ are OpenROAD Tcl, which laypnr runs as given.
PNR_THREADS ?= 8
PNR := laypnr -threads $(PNR_THREADS) -exit

# The ECO stage's timing repair takes laypnr's -few_cells, which sizes only the
# cells of failing paths instead of every cell that it may change.
export ECO_REPAIR_OPTIONS := -few_cells

# The design tools must be installed; a missing one fails the build at once.
DESIGN_TOOLS := gatesyn laypnr poppy eqcheck
$(foreach tool,$(DESIGN_TOOLS),$(if $(shell command -v $(tool)),,$(error $(tool) is not installed)))
