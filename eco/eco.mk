# Release 1.3: the EVENTS register as a metal-only change on the 1.2 layout

ECO_BUILD := build/aln_eco
ECO_FINAL := $(ECO_BUILD)/final
ECO_RTL_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_BENCH := $(ECO_BUILD)/tb/aln_tb.sv
ECO_SCRIPTS := eco/settings.tcl eco/metal_fix.tcl eco/route.tcl eco/splice.py eco/finish.tcl \
  flow/settings.tcl flow/read_design.tcl flow/scan_common.tcl flow/spares_common.tcl flow/extract.tcl
ECO_TOP_LEVEL = $(shell sed -n 's/^set eco_top_layer M\([0-9]\).*/\1/p' eco/settings.tcl)
ECO_HELD_LAYERS := M1,V4,M5,V5,M6,V6,M7,V7,M8,V8,M9

.PHONY: eco-sources eco-synth eco-base eco-layout eco-gds eco-timing eco-masks eco-views eco-check-views \
  eco-scan-shift eco-reset-x eco-clock-report eco-vt-share eco-equiv eco-own-checks eco-all eco-mutants eco-picture

# Apply the RTL and bench patches to copies in the build folder
# A copy is rewritten only when its content changes, so that the stages
# below it keep their hashes.
eco-sources:
	@rm -rf $(ECO_BUILD)/patched
	@mkdir -p $(ECO_BUILD)/patched/tb $(ECO_BUILD)/rtl $(ECO_BUILD)/tb
	@cp -r rtl $(ECO_BUILD)/patched/
	@cp tb/aln_tb.sv $(ECO_BUILD)/patched/tb/
	@cd $(ECO_BUILD)/patched && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch
	@cd $(ECO_BUILD)/patched && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/eco/tb.patch
	@for file in $$(cd $(ECO_BUILD)/patched && find rtl tb -name '*.sv'); do \
	  cmp -s $(ECO_BUILD)/patched/$$file $(ECO_BUILD)/$$file || cp $(ECO_BUILD)/patched/$$file $(ECO_BUILD)/$$file; \
	done
	@echo "eco-sources: patched RTL in $(ECO_BUILD)/rtl, bench in $(ECO_BENCH)"

# Synthesize the patched RTL, the reference of the fix's equivalence
eco-synth: eco-sources
	$(MAKE) synth SYNTH_DIR=$(ECO_BUILD)/synth RTL_SOURCES="$(ECO_RTL_SOURCES)"

# Check that the base rebuilt as release 1.2
# The GDS carries the time it was written, so it is compared by a hash with
# its time stamps cleared.
eco-base: gds
	@expected=$$(sed -n 's/^def //p' eco/base.sha256); \
	actual=$$(sha256sum $(FINAL_DIR)/$(DESIGN).def | cut -d' ' -f1); \
	if [ "$$expected" != "$$actual" ]; then \
	  echo "eco-base: FAIL, $(FINAL_DIR)/$(DESIGN).def is $$actual, release 1.2 gave $$expected"; exit 1; \
	fi; \
	echo "eco-base: final DEF equal to release 1.2's ($$actual)"
	$(PYTHON) eco/gds_hash.py $(FINAL_DIR)/$(DESIGN).gds --expect $$(sed -n 's/^gds //p' eco/base.sha256)

# Make the fix on the base's routed database
# The stage runs again only when its scripts or the base change. The final
# database is also linked as 7_eco, the name that the hand-off scripts read.
eco-layout: eco-base
	$(need_pnr)
	@mkdir -p $(ECO_FINAL)
	@hash=$$( (cat $(ECO_SCRIPTS) $(SDC_FILE) $(BUILD)/7_eco.sha256; sha256sum $(FINAL_DIR)/$(DESIGN).def) | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(ECO_BUILD)/8_eco.sha256 ] && [ -f $(ECO_BUILD)/8_eco_rc.spef ] && [ "$$hash" = "$$(cat $(ECO_BUILD)/8_eco.sha256)" ]; then \
	  echo "eco-layout: inputs unchanged, keeping $(ECO_BUILD)/8_eco.odb"; \
	else \
	  rm -f $(ECO_BUILD)/8_eco.sha256; start=$$(date +%s); \
	  echo "eco-layout: editing the netlist"; \
	  ECO_DIR=$(ECO_BUILD) $(PNR) eco/metal_fix.tcl > $(ECO_BUILD)/8_edit.log 2>&1 || { tail -20 $(ECO_BUILD)/8_edit.log; exit 1; }; \
	  grep '^metal_fix:' $(ECO_BUILD)/8_edit.log; \
	  echo "eco-layout: routing the changed nets"; \
	  ECO_DIR=$(ECO_BUILD) $(PNR) eco/route.tcl > $(ECO_BUILD)/8_route.log 2>&1 || { tail -20 $(ECO_BUILD)/8_route.log; exit 1; }; \
	  grep '^route_changed:' $(ECO_BUILD)/8_route.log; \
	  $(PYTHON) eco/splice.py --base $(FINAL_DIR)/$(DESIGN).def --edit $(ECO_BUILD)/8_edit.def \
	    --routed $(ECO_BUILD)/8_route_scratch.def --changed $(ECO_BUILD)/changed_nets.txt \
	    --top-level $(ECO_TOP_LEVEL) --out $(ECO_FINAL)/$(DESIGN).def || exit 1; \
	  ECO_DIR=$(ECO_BUILD) $(PNR) eco/finish.tcl > $(ECO_BUILD)/8_eco.log 2>&1 || { tail -20 $(ECO_BUILD)/8_eco.log; exit 1; }; \
	  grep -E '^finish_eco:|ANT-000[12]' $(ECO_BUILD)/8_eco.log; \
	  BUILD_DIR=$(ECO_BUILD) STAGE=8_eco $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/extract.tcl \
	    > $(ECO_BUILD)/8_eco_rc.log 2>&1 || { tail -20 $(ECO_BUILD)/8_eco_rc.log; exit 1; }; \
	  cp $(ECO_BUILD)/8_eco_rc.spef $(ECO_FINAL)/$(DESIGN).spef; \
	  echo "$$hash" > $(ECO_BUILD)/8_eco.sha256; \
	  echo "eco-layout: done in $$(( $$(date +%s) - start )) s"; \
	fi
	@ln -sf 8_eco.odb $(ECO_BUILD)/7_eco.odb
	@ln -sf 8_eco_rc.spef $(ECO_BUILD)/7_eco_rc.spef
	@ln -sf $(CURDIR)/$(BUILD)/spares.txt $(ECO_BUILD)/spares.txt

# Stream the fix's final layout
eco-gds: eco-layout
	@hash=$$(cat $(ECO_FINAL)/$(DESIGN).def scripts/gds_merge.py | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_FINAL)/$(DESIGN).gds ] && [ "$$hash" = "$$(cat $(ECO_FINAL)/$(DESIGN).gds.sha256 2>/dev/null)" ]; then \
	  echo "eco-gds: inputs unchanged, keeping $(ECO_FINAL)/$(DESIGN).gds"; \
	else \
	  rm -f $(ECO_FINAL)/$(DESIGN).gds.sha256; \
	  $(PYTHON) scripts/gds_merge.py $(ECO_FINAL)/$(DESIGN).def $(ECO_FINAL)/$(DESIGN).part.gds && \
	  mv $(ECO_FINAL)/$(DESIGN).part.gds $(ECO_FINAL)/$(DESIGN).gds && echo "$$hash" > $(ECO_FINAL)/$(DESIGN).gds.sha256; \
	fi

# Time the fix's new and rewired paths on the extracted layout
eco-timing: eco-layout
	ECO_DIR=$(ECO_BUILD) $(PNR) eco/report.tcl > $(ECO_BUILD)/timing.log 2>&1; \
	  status=$$?; grep '^eco_timing' $(ECO_BUILD)/timing.log; exit $$status

# Report the masks that the fix changes, and hold the layers it leaves alone
eco-masks: eco-gds
	$(PYTHON) scripts/mask_diff.py --base $(FINAL_DIR)/$(DESIGN).gds --final $(ECO_FINAL)/$(DESIGN).gds \
	  --platform $(PLATFORM_DIR) --report $(ECO_BUILD)/masks.txt --held $(ECO_HELD_LAYERS)

# Hand-off views of the fix's final layout, with the spare list marking the
# used cells
eco-views: eco-gds
	@mkdir -p $(ECO_BUILD)/views
	for mode in func scan; do \
	  BUILD_DIR=$(ECO_BUILD) VIEW_MODE=$$mode $(PNR) flow/views.tcl > $(ECO_BUILD)/views/$$mode.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/views/$$mode.log; exit 1; }; \
	  grep '^views:' $(ECO_BUILD)/views/$$mode.log; \
	done
	mv $(ECO_BUILD)/views/$(DESIGN)_spares.txt $(ECO_BUILD)/views/$(DESIGN)_spares_unmarked.txt
	$(PYTHON) eco/spare_view.py --spares $(ECO_BUILD)/views/$(DESIGN)_spares_unmarked.txt \
	  --used $(ECO_BUILD)/spares_used.txt --out $(ECO_BUILD)/views/$(DESIGN)_spares.txt
	rm $(ECO_BUILD)/views/$(DESIGN)_spares_unmarked.txt
	for corner in slow fast; do \
	  BUILD_DIR=$(ECO_BUILD) VIEW_CORNER=$$corner $(PNR) flow/views.tcl > $(ECO_BUILD)/views/$$corner.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/views/$$corner.log; exit 1; }; \
	  grep '^views:' $(ECO_BUILD)/views/$$corner.log; \
	done
	cp $(ECO_FINAL)/$(DESIGN).v $(ECO_FINAL)/$(DESIGN).spef $(ECO_FINAL)/$(DESIGN).gds $(ECO_BUILD)/views/
	$(MAKE) eco-check-views

eco-clock-report: eco-layout
	BUILD_DIR=$(ECO_BUILD) STAGE=7_eco $(PNR) scripts/clock_report.tcl > $(ECO_BUILD)/clock_report.log 2>&1; \
	  status=$$?; grep '^clock_report' $(ECO_BUILD)/clock_report.log; exit $$status

eco-check-views:
	-$(MAKE) eco-clock-report
	$(PYTHON) scripts/check_views.py --views $(ECO_BUILD)/views --def $(ECO_FINAL)/$(DESIGN).def \
	  --used $(ECO_BUILD)/spares_used.txt --clock-report $(ECO_BUILD)/clock_report.log --sta $(STA) --threads 3 \
	  --work $(ECO_BUILD)/views/check

# Own checks of the fix
eco-scan-shift: eco-layout
	$(PYTHON) tests/scan_shift/run.py --netlist $(ECO_FINAL)/$(DESIGN).v --chains $(ECO_BUILD)/scan_chains.txt \
	  --work $(ECO_BUILD)/scan_shift --platform $(PLATFORM_DIR) --simulator "$(SCAN_SIM)"

eco-reset-x: eco-sources
	$(MAKE) reset-x RTL_SOURCES="$(ECO_RTL_SOURCES)" RESET_X_DIR=$(ECO_BUILD)/reset_x

eco-vt-share: eco-layout
	$(PYTHON) scripts/vt_share.py $(ECO_FINAL)/$(DESIGN).def

eco-equiv: eco-synth eco-layout
	$(MAKE) equiv SYNTH_DIR=$(ECO_BUILD)/synth RTL_SOURCES="$(ECO_RTL_SOURCES)" EQUIV_DIR=$(ECO_BUILD)/equiv
	$(MAKE) equiv-eco-final SYNTH_DIR=$(ECO_BUILD)/synth EQUIV_DIR=$(ECO_BUILD)/equiv \
	  FINAL_NETLIST=$(ECO_FINAL)/$(DESIGN).v ECO_REGISTER_MAP=$(ECO_BUILD)/register_map.txt

eco-own-checks: eco-timing eco-masks eco-masks-broken eco-mutants check-eco check-eco-spares-broken views-eco-spares-broken \
  eco-scan-shift eco-reset-x eco-vt-share eco-equiv eco-picture
	$(MAKE) eco-clock-report

eco-all: eco-sources eco-synth eco-gds

# Mutants of the EVENTS logic, each against the bench's events run
eco-mutants: eco-sources
	$(PYTHON) eco/mutants.py --rtl $(ECO_BUILD)/rtl --sources "$(ECO_RTL_SOURCES)" --bench $(ECO_BENCH) \
	  --models "$(wildcard models/*.sv)" --simulator "$(SIM)" --work $(ECO_BUILD)/mutants

# Draw the fix's new wires over the cells around the used spares
eco-picture: eco-layout
	$(PYTHON) eco/wire_picture.py --def $(ECO_FINAL)/$(DESIGN).def --base $(FINAL_DIR)/$(DESIGN).def \
	  --changed $(ECO_BUILD)/changed_nets.txt --used $(ECO_BUILD)/spares_used.txt $(ECO_BUILD)/fix_wires.png
