# Tool commands for synthesis, layout, equivalence and simulation
#
# Targets for the Makefile:
#   synth          $(SYNTH_NETLIST) and $(SYNTH_SDC_COPY) from $(RTL_SOURCES)
#   equiv          the synthesized netlist against the RTL
#   equiv-placed   $(PLACED_NETLIST), with scan stitched, against the synthesized
#                  netlist after equiv, which closes the chain to the RTL
#   equiv-final    the same for $(FINAL_NETLIST)
#   equiv-mutant   sign-off mutant MUTANT against the clean RTL
#   sim-models     $(SIM_CELL_MODELS), cell models for netlist simulation
# Variables:
#   PNR            the layout tool, followed by a script of OpenROAD commands
#   SIM            the simulator, four-state; add SIM_NETLIST_FLAGS for netlists
#   SCAN_SIM       the simulator for the scan shift test
#   BENCH_BUILD    builds the testbench once: OUT TOP FILE... gives OUT/bench
#   LANES (8 or 4), SYNTH_THREADS, RTL_SOURCES (from design.json), SYNTH_SDC,
#   SYNTH_DIR, SYNTH_NETLIST, SYNTH_SDC_COPY, EQUIV_DIR, PLACED_NETLIST,
#   FINAL_NETLIST

LANES ?= 8
THREADS ?= 4
SYNTH_THREADS ?= 4
RTL_SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Layout
PNR = laypnr -no_init -no_splash -exit -threads $(THREADS)
export TRUNK_LAYER_HOOK := tools/hooks/trunk_layers.tcl
export HOLD_REPAIR_HOOK := tools/hooks/hold_repair.tcl

# Synthesis
SYNTH_SDC ?= constraints/aln_func.sdc
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/aln.v
SYNTH_SDC_COPY = $(SYNTH_DIR)/aln.sdc

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Rerun synthesis only when the content of its inputs changes
SYNTH_INPUTS = $(RTL_SOURCES) $(SYNTH_SDC) tools/synth.tcl

$(SYNTH_NETLIST): FORCE
	@mkdir -p $(SYNTH_DIR)
	@hash=$$( (cat $(SYNTH_INPUTS); echo LANES=$(LANES) LEVEL=$(LEVEL) CORE_PERIOD_PS=$(CORE_PERIOD_PS) CROSSING_BOUND_PS=$(CROSSING_BOUND_PS)) | sha256sum | cut -d' ' -f1 ); \
	if [ -f $@ ] && [ -f $(SYNTH_DIR)/inputs.sha256 ] && [ "$$hash" = "$$(cat $(SYNTH_DIR)/inputs.sha256)" ]; then \
	  echo "synth: inputs unchanged, keeping $@"; \
	else \
	  rm -f $(SYNTH_DIR)/inputs.sha256; \
	  printf '%s\n' $(RTL_SOURCES) > $(SYNTH_DIR)/sources.txt; \
	  echo "synth: running"; \
	  gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl aln $(LANES) $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_DIR)/sources.txt $(SYNTH_THREADS) 2> $(SYNTH_DIR)/synth.log || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }; \
	  grep -E '^(ERROR|Warning)|FLOW-04[026]' $(SYNTH_DIR)/synth.log || true; \
	  cat $(SYNTH_DIR)/counts.txt; \
	  echo "$$hash" > $(SYNTH_DIR)/inputs.sha256; \
	fi

.PHONY: FORCE
FORCE:

$(SYNTH_SDC_COPY): $(SYNTH_NETLIST)

# Equivalence
# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
EQUIV_DIR ?= $(BUILD)/equiv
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

# Layout netlists against the synthesized one
# A layout netlist is proved against the copy of the synthesized netlist that
# equiv has just proved against the RTL, so a pass covers the RTL as well.
# Registers keep their synthesized names through layout and are paired one to
# one, which takes seconds where the placed netlist against the RTL gave no
# answer in 47 minutes.
# scan_out is taken off both netlists and scan_en is held low, so the check
# covers the functional mode. Layout may take flops of any Vt.
PLACED_NETLIST ?= $(BUILD)/3_place.v
FINAL_NETLIST ?= $(BUILD)/final/aln.v
LAYOUT_EQUIV_WALL_S ?= 300
PLACED_FLOPS = $(foreach vt,RVT SLVT,/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
PLACED_LIBERTY = $(EQUIV_LIBERTY),$(shell printf "'%s'\n" $(PLACED_FLOPS) | paste -sd, -)

# $(1) folder under EQUIV_DIR, $(2) netlist
define layout_equiv
	rm -rf $(EQUIV_DIR)/$(1)
	mkdir -p $(EQUIV_DIR)/$(1)/in
	python3 tools/eqcheck/drop_output.py scan_out $(EQUIV_DIR)/synth/in/aln.v $(EQUIV_DIR)/$(1)/in/synth.v
	python3 tools/eqcheck/drop_output.py scan_out $(2) $(EQUIV_DIR)/$(1)/in/aln.v
	sed -e "s|@LIBERTY@|$(PLACED_LIBERTY)|" -e "s|@WALL@|$(LAYOUT_EQUIV_WALL_S)|" -e "s|@THREADS@|$(SYNTH_THREADS)|" \
		tools/eqcheck/placed.yaml > $(EQUIV_DIR)/$(1)/job.yaml
	cd $$(realpath $(EQUIV_DIR)/$(1)) && eqcheck --config job.yaml
endef

.PHONY: equiv-placed equiv-final
equiv-placed: equiv $(PLACED_NETLIST)
	$(call layout_equiv,placed,$(PLACED_NETLIST))

equiv-final: equiv $(FINAL_NETLIST)
	$(call layout_equiv,final,$(FINAL_NETLIST))

# One sign-off mutant against the clean RTL
# Both designs come from the mutant netlist of a sign-off mutant run, with
# the select tied to no mutant (clean) or to MUTANT, so registers keep one
# set of names. Each is synthesized with its registers kept, which the
# synthesis self-check proves, and the two netlists are compared. Mode strict
# pairs registers one to one; MUTANT_MODE=replace frees them for a mutant
# that changes only registers that no output reads.
MUTANT ?=
MUTANTS_DIR ?= build/signoff/$(LEVEL)/mutants
MUTANT_MODE ?= strict
MUTANT_WALL_S ?= 300
MUTANT_EQUIV_DIR = $(EQUIV_DIR)/mutant$(MUTANT)

.PHONY: equiv-mutant
equiv-mutant:
	@test -n "$(MUTANT)" || { echo "equiv-mutant: set MUTANT to a mutant number"; exit 1; }
	@test -f $(MUTANTS_DIR)/mutated.v || { echo "equiv-mutant: no $(MUTANTS_DIR)/mutated.v, run the sign-off mutants check"; exit 1; }
	@test -f $(SYNTH_DIR)/libraries.txt || { echo "equiv-mutant: no $(SYNTH_DIR)/libraries.txt, run make synth"; exit 1; }
	@grep -E '^$(MUTANT),' $(MUTANTS_DIR)/mutants.csv 2>/dev/null || echo "equiv-mutant: mutant $(MUTANT) is not in $(MUTANTS_DIR)/mutants.csv"
	rm -rf $(MUTANT_EQUIV_DIR)
	mkdir -p $(MUTANT_EQUIV_DIR)/in $(MUTANT_EQUIV_DIR)/source
	python3 tools/eqcheck/tie_mutant.py $(MUTANTS_DIR)/mutated.v none $(MUTANT_EQUIV_DIR)/source/clean.v
	python3 tools/eqcheck/tie_mutant.py $(MUTANTS_DIR)/mutated.v $(MUTANT) $(MUTANT_EQUIV_DIR)/source/mutant.v
	@echo "equiv-mutant: synthesizing the clean and the mutant design"
	for design in clean mutant; do \
	  gatesyn tools/eqcheck/mutant_synth.tcl $(MUTANT_EQUIV_DIR)/source/$$design.v $(MUTANT_EQUIV_DIR)/in/$$design.v \
	    $(MUTANT_EQUIV_DIR)/source/$$design.stages $(SYNTH_THREADS) $(SYNTH_DIR)/libraries.txt \
	    > $(MUTANT_EQUIV_DIR)/source/$$design.log 2>&1 || { tail -20 $(MUTANT_EQUIV_DIR)/source/$$design.log; exit 1; }; \
	done
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@WALL@|$(MUTANT_WALL_S)|" -e "s|@THREADS@|$(SYNTH_THREADS)|" \
		-e "s|@MODE@|$(MUTANT_MODE)|" -e "s|@REGISTERS@|$(if $(filter strict,$(MUTANT_MODE)),paired,free)|" \
		tools/eqcheck/mutant.yaml > $(MUTANT_EQUIV_DIR)/job.yaml
	cd $$(realpath $(MUTANT_EQUIV_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	grep -E 'diagnosis|Verdict' eqcheck.out | tail -6; \
	echo "equiv-mutant: mutant $(MUTANT), mode $(MUTANT_MODE), exit $$status"; \
	exit $$status

# Simulation, four-state; netlists also need the cell models
SIM = poppy sim --threads 1
SIM_CELL_MODELS = $(BUILD)/sim/cells.v
SIM_NETLIST_FLAGS = -nospecify -v $(SIM_CELL_MODELS)
SCAN_SIM = $(SIM) -nospecify --top scan_shift_tb
# The testbench built once in the compiled mode, for runs at other periods
BENCH_BUILD = sh tools/bench_build.sh

.PHONY: sim-models
sim-models: $(SIM_CELL_MODELS)

$(SIM_CELL_MODELS): $(SYNTH_NETLIST)
	@mkdir -p $(dir $@)
	gatesyn models $(addprefix --lib ,$(shell cat $(SYNTH_DIR)/libraries.txt)) -o $@

# Four-state reset check of the RTL
RESET_X_DIR = $(BUILD)/reset_x

.PHONY: reset-x
reset-x:
	@mkdir -p $(RESET_X_DIR)
	@echo "reset-x: simulating the RTL from an unknown state"
	$(SIM) models/*.sv $(RTL_SOURCES) tests/reset_x/aln_reset_x_tb.sv --top aln_reset_x_tb \
	  > $(RESET_X_DIR)/sim.log 2>&1 || { grep -E 'RESETX|ERROR' $(RESET_X_DIR)/sim.log | tail -20; exit 1; }
	@grep RESETX $(RESET_X_DIR)/sim.log
	@grep -q 'RESETX PASS' $(RESET_X_DIR)/sim.log
