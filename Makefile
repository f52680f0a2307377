# Franeker-ALN build

DESIGN := aln

# Levels: the 1.0 GHz block (aln), its 1.2 GHz grade (aln_1g2) and the
# 1.0 GHz block in an outline at most 160 um tall (aln_wide), laid out from
# one RTL in folders of their own
LEVEL ?= aln
LEVELS := aln aln_1g2 aln_wide
core_period_aln := 1000
core_period_aln_1g2 := 833
core_period_aln_wide := 1000
CORE_PERIOD_PS := $(core_period_$(LEVEL))
CROSSING_BOUND_PS := $(CORE_PERIOD_PS)
$(if $(CORE_PERIOD_PS),,$(error LEVEL $(LEVEL) is none of $(LEVELS)))
export LEVEL CORE_PERIOD_PS CROSSING_BOUND_PS

BUILD := build/$(LEVEL)
FINAL_DIR = $(BUILD)/final
THREADS ?= 8

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
MACRO_LIBS ?= $(addprefix $(PLATFORM_DIR)/lib/NLDM/,fakeregfile_64x64.lib fakeram_256x64.lib fakeram7_256x256.lib)
SDC_FILE ?= constraints/aln_func.sdc
PLACED_NETLIST ?= $(BUILD)/3_place.v
CONFIG := signoff/$(LEVEL).toml

# make alone builds the release layouts
.DEFAULT_GOAL := all

# Tool commands and synthesis (PNR, synth, SYNTH_NETLIST)
-include tools/tools.mk
# Each level reads its own netlist. The make of one level exports NETLIST
# to the make of the next (signoff, ci), so the environment must not set it;
# the command line still may.
NETLIST := $(SYNTH_NETLIST)
need_pnr = $(if $(PNR),,$(error PNR is not set: tools/tools.mk is missing))

# Pictures from the DEF, and the GDS merge in KLayout's Python module
OPENROAD ?= openroad
PYTHON ?= python3

export PLATFORM_DIR MACRO_LIBS SDC_FILE NETLIST THREADS
export BUILD_DIR := $(BUILD)

SETTINGS := flow/settings.tcl flow/read_design.tcl
FLOORPLAN_INPUTS := $(NETLIST) $(SDC_FILE) $(SETTINGS) flow/floorplan.tcl flow/macros.tcl \
  flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_INPUTS := $(SETTINGS) flow/place.tcl flow/slices.tcl flow/scan_common.tcl flow/scan_stitch.tcl flow/spares.tcl \
  flow/spares_common.tcl flow/endpoints.tcl $(SDC_FILE)
CTS_INPUTS := $(SETTINGS) flow/cts.tcl flow/scan_common.tcl flow/spares_common.tcl flow/scan_order.tcl $(SDC_FILE) $(TRUNK_LAYER_HOOK) $(HOLD_REPAIR_HOOK)
ROUTE_INPUTS := $(SETTINGS) flow/route.tcl $(HOLD_REPAIR_HOOK)
FINISH_INPUTS := $(SETTINGS) flow/finish.tcl
ECO_INPUTS := $(SETTINGS) flow/eco.tcl $(HOLD_REPAIR_HOOK)

# Run a stage only when the content of its inputs changed.
# The hash of a stage takes in the hash of the stage before it, so a change
# anywhere upstream reruns everything below it.
# $(1) stage, $(2) inputs, $(3) previous stage or empty, $(4) command
define stage
	$(need_pnr)
	@mkdir -p $(BUILD)
	@hash=$$( (cat $(2); cat $(if $(3),$(BUILD)/$(3).sha256,/dev/null); echo $(LEVEL) $(CORE_PERIOD_PS) $(CROSSING_BOUND_PS)) | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(BUILD)/$(1).sha256 ] && [ -f $(BUILD)/$(1).odb ] && [ "$$hash" = "$$(cat $(BUILD)/$(1).sha256)" ]; then \
	  echo "$(1): inputs unchanged, keeping $(BUILD)/$(1).odb"; \
	else \
	  rm -f $(BUILD)/$(1).sha256; \
	  echo "$(1): running"; start=$$(date +%s); \
	  $(4) > $(BUILD)/$(1).log 2>&1 || { tail -30 $(BUILD)/$(1).log; exit 1; }; \
	  echo "$$hash" > $(BUILD)/$(1).sha256; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s, log $(BUILD)/$(1).log"; \
	fi
endef

.PHONY: $(CI_PARTS) power-classes all signoff-level ci-layout setup-groups floorplan place cts route finish finish-rc eco eco-rc gds final-picture signoff ci check check-final check-spares-broken check-floorplan-broken endpoints-broken hold-classes spare-join port-nets picture early clean views check-views channel-tracks views-spares-broken spare-picture own-checks unit-tests bench-check

# The hand-off views of both levels
all:
	$(foreach level,$(LEVELS),$(MAKE) LEVEL=$(level) views &&) true

floorplan: $(NETLIST)
	$(call stage,2_floorplan,$(FLOORPLAN_INPUTS),,$(PNR) flow/floorplan.tcl)

place: floorplan
	$(call stage,3_place,$(PLACE_INPUTS),2_floorplan,$(PNR) flow/place.tcl)
	@ln -sf 3_place.odb $(BUILD)/placed.odb
	@ln -sf 3_place.def $(BUILD)/placed.def

# The placed netlist comes with the placement, which a parallel make must
# finish before the netlist's proof starts
$(PLACED_NETLIST): place

cts: place
	$(call stage,4_cts,$(CTS_INPUTS),3_place,$(PNR) flow/cts.tcl)

route: cts
	$(call stage,5_route,$(ROUTE_INPUTS),4_cts,$(PNR) flow/route.tcl)

finish: route
	$(call stage,6_final,$(FINISH_INPUTS),5_route,$(PNR) flow/finish.tcl)

# Extract a routed stage with OpenROAD's engine, as sign-off does
# $(1) stage
define extract
	@hash=$$( (cat $(BUILD)/$(1).sha256 flow/extract.tcl) | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(BUILD)/$(1)_rc.spef ] && [ "$$hash" = "$$(cat $(BUILD)/$(1)_rc.sha256 2>/dev/null)" ]; then \
	  echo "$(1)_rc: inputs unchanged, keeping $(BUILD)/$(1)_rc.spef"; \
	else \
	  rm -f $(BUILD)/$(1)_rc.sha256; \
	  echo "$(1)_rc: running"; start=$$(date +%s); \
	  STAGE=$(1) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/extract.tcl > $(BUILD)/$(1)_rc.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)_rc.log; exit 1; }; \
	  echo "$$hash" > $(BUILD)/$(1)_rc.sha256; \
	  echo "$(1)_rc: done in $$(( $$(date +%s) - start )) s, log $(BUILD)/$(1)_rc.log"; \
	fi
endef

finish-rc: finish
	$(call extract,6_final)

eco: finish-rc
	$(call stage,7_eco,$(ECO_INPUTS),6_final_rc,$(PNR) flow/eco.tcl)

# The hand-off parasitics come from the same extraction as sign-off's
eco-rc: eco
	$(call extract,7_eco)
	@cp $(BUILD)/7_eco_rc.spef $(FINAL_DIR)/$(DESIGN).spef

# Check the placed design against the floorplan and scan targets
check: place
	$(need_pnr)
	$(PNR) scripts/check_floorplan.tcl

# Check the final layout against the same floorplan and scan targets, with
# the chains as ordered along the clock tree
check-final: eco
	$(need_pnr)
	CHECK_DB=$(BUILD)/7_eco.odb CHECK_CHAINS=$(BUILD)/scan_chains.txt CHECK_SPARES=$(BUILD)/spares.txt \
	  $(PNR) scripts/check_floorplan.tcl

# Break copies of the placed spare groups and show that the check fails each
check-spares-broken: place
	$(need_pnr)
	sh tests/spares/run.sh $(BUILD)/scratch/spares_broken $(PNR)

# Break copies of the placed floorplan (the second line-buffer column turned,
# a slice register moved, two bits swapped, a lane split) and show that the
# check fails each
check-floorplan-broken: place
	$(need_pnr)
	sh tests/floorplan/run.sh $(BUILD)/scratch/floorplan_broken $(PNR)

# Show that the endpoint check stops on a functional flop clocked by a spare tie
endpoints-broken: place
	$(need_pnr)
	@mkdir -p $(BUILD)/scratch
	$(PNR) tests/endpoints/unclocked.tcl > $(BUILD)/scratch/endpoints_broken.log 2>&1; \
	  status=$$?; grep -E '^(placed|endpoints):' $(BUILD)/scratch/endpoints_broken.log; exit $$status

# Count hold buffers by endpoint class, and measure the port nets (STAGE=7_eco by default)
hold-classes:
	$(need_pnr)
	STAGE=$(or $(STAGE),7_eco) $(PNR) scripts/hold_classes.tcl > $(BUILD)/hold_classes.log 2>&1; \
	  status=$$?; grep '^hold_classes' $(BUILD)/hold_classes.log; exit $$status

# Join one spare flop of each trial group to its nearest clock leaf and scan
# link in memory, and measure the clock, hold and setup cost (SPARE_GROUPS
# names the groups, by default four control groups and one grid group)
spare-join:
	$(need_pnr)
	STAGE=$(or $(STAGE),7_eco) $(PNR) scripts/spare_join.tcl > $(BUILD)/spare_join.log 2>&1; \
	  status=$$?; grep '^spare_join:' $(BUILD)/spare_join.log; exit $$status

# Count setup endpoints by unit under steps of slack (STAGE=7_eco by default)
setup-groups:
	$(need_pnr)
	STAGE=$(or $(STAGE),7_eco) $(PNR) scripts/setup_groups.tcl > $(BUILD)/setup_groups.log 2>&1; \
	  status=$$?; sed -n '/^setup_groups:/,$$p' $(BUILD)/setup_groups.log; exit $$status

port-nets:
	$(need_pnr)
	STAGE=$(or $(STAGE),7_eco) $(PNR) scripts/port_nets.tcl > $(BUILD)/port_nets.log 2>&1; \
	  status=$$?; grep '^port_nets' $(BUILD)/port_nets.log; exit $$status

# Draw the placed layout
picture: place
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1
	@echo "picture: $(BUILD)/place.png"

early: place
	signoff run $(CONFIG) --early $(BUILD)/3_place.def

# Stream the final layout and draw it
gds: $(FINAL_DIR)/$(DESIGN).gds

$(FINAL_DIR)/$(DESIGN).gds: eco-rc
	@hash=$$(cat $(FINAL_DIR)/$(DESIGN).def scripts/gds_merge.py | sha256sum | cut -d' ' -f1); \
	if [ -f $@ ] && [ -f $@.sha256 ] && [ "$$hash" = "$$(cat $@.sha256)" ]; then \
	  echo "gds: inputs unchanged, keeping $@"; \
	else \
	  rm -f $@.sha256; \
	  $(PYTHON) scripts/gds_merge.py $(FINAL_DIR)/$(DESIGN).def $(@:.gds=.part.gds) && mv $(@:.gds=.part.gds) $@ && \
	  echo "$$hash" > $@.sha256; \
	fi

final-picture: eco
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(FINAL_DIR)/$(DESIGN).def $(OPENROAD) -no_init -exit scripts/picture.tcl \
	  > $(BUILD)/final_picture.log 2>&1 || { tail -20 $(BUILD)/final_picture.log; exit 1; }
	@grep '^picture:' $(BUILD)/final_picture.log

# Hand-off views: each mode's constraints with the helper resolved, then one
# session a corner from the functional constraints without driving cells
VIEWS_DIR = $(BUILD)/views
STA ?= sta

views: gds
	@mkdir -p $(VIEWS_DIR)
	for mode in func scan; do \
	  VIEW_MODE=$$mode $(PNR) flow/views.tcl > $(VIEWS_DIR)/$$mode.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/$$mode.log; exit 1; }; \
	  grep '^views:' $(VIEWS_DIR)/$$mode.log; \
	done
	@grep -qv '^#' $(VIEWS_DIR)/$(DESIGN)_spares.txt 2>/dev/null \
	  || { echo "views: no spare cell listed in $(VIEWS_DIR)/$(DESIGN)_spares.txt"; exit 1; }
	for corner in slow fast; do \
	  VIEW_CORNER=$$corner $(PNR) flow/views.tcl > $(VIEWS_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/$$corner.log; exit 1; }; \
	  grep '^views:' $(VIEWS_DIR)/$$corner.log; \
	done
	cp $(FINAL_DIR)/$(DESIGN).v $(FINAL_DIR)/$(DESIGN).spef $(FINAL_DIR)/$(DESIGN).gds $(VIEWS_DIR)/
	$(MAKE) check-views

# Check the views against the layout, the clock report and the flat block
check-views:
	-$(MAKE) clock-report STAGE=7_eco
	$(PYTHON) scripts/check_views.py --views $(VIEWS_DIR) --def $(FINAL_DIR)/$(DESIGN).def \
	  --clock-report $(BUILD)/clock_report.log --limits signoff/$(LEVEL).limits.toml \
	  --sta $(STA) --threads 3 --work $(VIEWS_DIR)/check

# Count the abstract's pins by edge, and the tracks that one row's north pins
# and the next row's south pins need in the channel between stacked rows
CHANNEL_UM ?= 10
CHANNEL_PINS ?= north=75,south=112,west=83,east=66
TECH_LEF ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

channel-tracks:
	$(PYTHON) scripts/channel_tracks.py --lef $(VIEWS_DIR)/$(DESIGN).lef --tech-lef $(TECH_LEF) \
	  --channel-um $(CHANNEL_UM) --expect $(CHANNEL_PINS) --out $(BUILD)/channel_tracks.txt

# Show that the spare check fails on a list with a line dropped, on a moved
# cell and on a netlist with a loaded spare output
views-spares-broken:
	$(PYTHON) tests/views/spares_broken.py --spares $(VIEWS_DIR)/$(DESIGN)_spares.txt --netlist $(VIEWS_DIR)/$(DESIGN).v \
	  --def $(FINAL_DIR)/$(DESIGN).def --work $(BUILD)/views_spares_broken

# Draw the spare groups over the macros
spare-picture: eco
	$(PYTHON) scripts/spare_picture.py --def $(FINAL_DIR)/$(DESIGN).def --spares $(BUILD)/spares.txt $(BUILD)/spares.png

# The project's own measurements beside the sign-off command
own-checks: check check-final check-spares-broken check-floorplan-broken endpoints-broken vt-share scan-shift reset-x equiv-final
	$(MAKE) clock-report STAGE=7_eco
	$(MAKE) hold-classes
	$(MAKE) port-nets
	$(MAKE) spare-join
	$(MAKE) views-spares-broken
	$(MAKE) spare-picture

# Every level, then the bench at the shorter periods, which has no layout.
# The levels run in two lanes side by side, aln and aln_1g2 one after the
# other beside aln_wide, and each sign-off run takes SIGNOFF_JOBS cores, so
# that two runs fit the machine's cores and memory.
SIGNOFF_JOBS ?= 7
SIGNOFF_LANES := aln+aln_1g2 aln_wide

signoff:
	$(MAKE) --no-print-directory -j 2 $(addprefix signoff-lane-,$(SIGNOFF_LANES))
	$(MAKE) bench-periods bench-periods-broken

signoff-lane-%:
	$(foreach level,$(subst +, ,$*),$(MAKE) LEVEL=$(level) signoff-level &&) true

signoff-level: gds views
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS)
	$(MAKE) own-checks
	$(MAKE) gate-duty gate-duty-broken
	$(MAKE) power-classes

# Workload power by class and unit, from the sign-off power report
power-classes:
	$(PYTHON) scripts/power_classes.py build/signoff/$(LEVEL) --limits signoff/$(LEVEL).limits.toml \
	  --units 10 --out $(BUILD)/power_classes.txt

# Continuous integration: model, bench, coverage and mutants, then the flow
# through placement with its checks
unit-tests:
	python3 -m pytest -q tests/unit

bench-check:
	signoff run signoff/aln.toml --only lock,design,bench,coverage,mutants -j $(MUTANT_JOBS) --out build/signoff/ci
	signoff run signoff/aln_1g2.toml --only design,bench --out build/signoff/ci_aln_1g2

ci-layout: check check-spares-broken check-floorplan-broken endpoints-broken equiv-placed early

# The parts of CI run side by side, each with its output in build/ci/PART.log
# and one line when it ends. The mutants take six cores and each level's
# layout part three, which fills the machine's 15; the placements at 3, 4
# and 8 threads gave the same DEF.
CI_DIR := build/ci
comma := ,
MUTANT_JOBS ?= 6
CI_LAYOUT_THREADS ?= 3
CI_PARTS := ci-unit ci-bench ci-bench-grade ci-periods ci-periods-broken ci-reset-duty \
  $(addprefix ci-layout-,$(LEVELS))

# $(1) the part's command
define ci_part
	@mkdir -p $(CI_DIR)
	@echo "ci: $@ started"
	@start=$$(date +%s); \
	if ( $(1) ) > $(CI_DIR)/$@.log 2>&1; then \
	  echo "ci: $@ passed in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "ci: $@ FAILED after $$(( $$(date +%s) - start )) s, the end of $(CI_DIR)/$@.log:"; \
	  tail -40 $(CI_DIR)/$@.log; \
	  exit 1; \
	fi
endef

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@echo "ci: $(words $(CI_PARTS)) parts side by side, logs in $(CI_DIR)"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(words $(CI_PARTS)) $(CI_PARTS); status=$$?; \
	echo "ci: all parts ended in $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status

ci-unit:
	$(call ci_part,python3 -m pytest -q tests/unit)

ci-bench:
	$(call ci_part,signoff run signoff/aln.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants -j $(MUTANT_JOBS) --out build/signoff/ci)

ci-bench-grade:
	$(call ci_part,signoff run signoff/aln_1g2.toml --only design$(comma)bench --out build/signoff/ci_aln_1g2)

ci-periods:
	$(call ci_part,$(MAKE) LEVEL=aln bench-periods)

ci-periods-broken:
	$(call ci_part,$(MAKE) LEVEL=aln bench-periods-broken)

# The duty check runs on the RTL alone here, as the synthesized netlist of
# the layout part may be half written
ci-reset-duty:
	$(call ci_part,$(MAKE) LEVEL=aln reset-x gate-duty gate-duty-broken DUTY_NETLIST=)

$(addprefix ci-layout-,$(LEVELS)): ci-layout-%:
	$(call ci_part,$(MAKE) LEVEL=$* THREADS=$(CI_LAYOUT_THREADS) SYNTH_THREADS=$(CI_LAYOUT_THREADS) ci-layout)

clean:
	rm -rf $(BUILD)/2_* $(BUILD)/3_* $(BUILD)/4_* $(BUILD)/5_* $(BUILD)/6_* $(BUILD)/7_* \
	  $(BUILD)/*.png $(BUILD)/scan_chains.txt $(BUILD)/slices.txt $(BUILD)/spares.txt $(BUILD)/scratch $(FINAL_DIR)

# Outputs of the later stages
-include flow/stages.mk
include tests/duty/duty.mk
include tests/periods/periods.mk
