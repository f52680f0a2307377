# Tool commands for synthesis, layout, equivalence and simulation
#
# Targets for the Makefile:
#   synth          $(SYNTH_NETLIST) and $(SYNTH_SDC_COPY) from $(RTL_SOURCES)
#   equiv          the synthesized netlist against the RTL
#   equiv-placed   $(PLACED_NETLIST), with scan stitched, against the RTL
#   sim-models     $(SIM_CELL_MODELS), cell models for netlist simulation
# Variables:
#   PNR            the layout tool, followed by a script of OpenROAD commands
#   SIM            the simulator, four-state; add SIM_NETLIST_FLAGS for netlists
#   SCAN_SIM       the simulator for the scan shift test
#   LANES (8 or 4), SYNTH_THREADS, RTL_SOURCES (from design.json), SYNTH_SDC,
#   SYNTH_DIR, SYNTH_NETLIST, SYNTH_SDC_COPY, EQUIV_DIR, PLACED_NETLIST

LANES ?= 8
THREADS ?= 4
SYNTH_THREADS ?= 4
RTL_SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Layout
PNR = laypnr -no_init -no_splash -exit -threads $(THREADS)

# Synthesis
SYNTH_SDC ?= constraints/aln_func.sdc
SYNTH_DIR ?= build/aln/synth
SYNTH_NETLIST = $(SYNTH_DIR)/aln.v
SYNTH_SDC_COPY = $(SYNTH_DIR)/aln.sdc

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_SOURCES) $(SYNTH_SDC) tools/synth.tcl
	@mkdir -p $(SYNTH_DIR)
	@printf '%s\n' $(RTL_SOURCES) > $(SYNTH_DIR)/sources.txt
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl aln $(LANES) $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_DIR)/sources.txt $(SYNTH_THREADS) 2> $(SYNTH_DIR)/synth.log
	@grep -E '^(ERROR|Warning)|FLOW-04[026]' $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/counts.txt

$(SYNTH_SDC_COPY): $(SYNTH_NETLIST)

# Equivalence
# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
EQUIV_DIR ?= build/aln/equiv
EQUIV_WALL_S ?= 3600
EQUIV_LIBERTY = $(shell sed "s/.*/'&'/" $(SYNTH_DIR)/libraries.txt | paste -sd, -)

.PHONY: equiv
equiv: $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)/synth
	mkdir -p $(EQUIV_DIR)/synth/in
	gatesyn ref --top aln -G LANES=$(LANES) $(addprefix --lib ,$(shell cat $(SYNTH_DIR)/libraries.txt)) \
		--findings $(EQUIV_DIR)/synth/in/findings.txt -o $(EQUIV_DIR)/synth/in/ref.v $(RTL_SOURCES)
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/synth/in/aln.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/synth/in/stages
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" -e "s|@THREADS@|$(SYNTH_THREADS)|" \
		tools/eqcheck/synth.yaml > $(EQUIV_DIR)/synth/job.yaml
	cd $$(realpath $(EQUIV_DIR)/synth) && eqcheck --config job.yaml

# The placed netlist carries the scan chains. scan_out leaves both designs,
# and scan_en is held low, so the check covers the functional mode. Layout
# may take flops of any Vt, so all three are listed for it.
PLACED_NETLIST ?= build/aln/final/aln.v
PLACED_FLOPS = $(foreach vt,RVT SLVT,/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
PLACED_LIBERTY = $(EQUIV_LIBERTY),$(shell printf "'%s'\n" $(PLACED_FLOPS) | paste -sd, -)

.PHONY: equiv-placed
equiv-placed: $(SYNTH_NETLIST) $(PLACED_NETLIST)
	rm -rf $(EQUIV_DIR)/placed
	mkdir -p $(EQUIV_DIR)/placed/in
	gatesyn ref --top aln -G LANES=$(LANES) $(addprefix --lib ,$(shell cat $(SYNTH_DIR)/libraries.txt)) \
		--remove-port scan_out --findings $(EQUIV_DIR)/placed/in/findings.txt -o $(EQUIV_DIR)/placed/in/ref.v $(RTL_SOURCES)
	python3 tools/eqcheck/drop_output.py scan_out $(PLACED_NETLIST) $(EQUIV_DIR)/placed/in/aln.v
	sed -e "s|@LIBERTY@|$(PLACED_LIBERTY)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" -e "s|@THREADS@|$(SYNTH_THREADS)|" \
		tools/eqcheck/placed.yaml > $(EQUIV_DIR)/placed/job.yaml
	cd $$(realpath $(EQUIV_DIR)/placed) && eqcheck --config job.yaml

# Simulation, four-state; netlists also need the cell models
SIM = poppy sim --threads 1
SIM_CELL_MODELS = build/aln/sim/cells.v
SIM_NETLIST_FLAGS = -nospecify -v $(SIM_CELL_MODELS)
SCAN_SIM = $(SIM)

.PHONY: sim-models
sim-models: $(SIM_CELL_MODELS)

$(SIM_CELL_MODELS): $(SYNTH_NETLIST)
	@mkdir -p $(dir $@)
	gatesyn models $(addprefix --lib ,$(shell cat $(SYNTH_DIR)/libraries.txt)) -o $@
