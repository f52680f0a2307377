# Release 1.3: spare checks of the metal fix
# These read the fix's outputs and the base's lists as they stand, so none
# of them rebuilds a layout.

ECO_BUILD ?= build/aln_eco
ECO_CHECK_DB ?= $(ECO_BUILD)/8_eco.odb
ECO_USED ?= $(ECO_BUILD)/spares_used.txt
ECO_VIEWS_DIR = $(ECO_BUILD)/views

.PHONY: check-eco check-eco-spares-broken eco-spare-view check-eco-views-spares views-eco-spares-broken eco-masks-broken

# Check the fix against the floorplan and scan targets, its spares against the used list
check-eco:
	$(need_pnr)
	CHECK_DB=$(ECO_CHECK_DB) CHECK_CHAINS=$(ECO_BUILD)/scan_chains.txt CHECK_SPARES=$(BUILD)/spares.txt \
	  CHECK_SLICES=$(BUILD)/slices.txt CHECK_SPARES_USED=$(ECO_USED) $(PNR) scripts/check_floorplan.tcl

# Break copies of the fix and of its used list, and show that the check fails each
check-eco-spares-broken:
	$(need_pnr)
	ECO_DB=$(ECO_CHECK_DB) ECO_USED=$(ECO_USED) ECO_CHAINS=$(ECO_BUILD)/scan_chains.txt \
	  ECO_SPARES=$(BUILD)/spares.txt ECO_SLICES=$(BUILD)/slices.txt \
	  sh tests/spares/used_run.sh $(ECO_BUILD)/scratch/used_spares_broken $(PNR)

# Mark the used cells in the views' spare list
eco-spare-view:
	@mkdir -p $(ECO_VIEWS_DIR)
	$(PYTHON) eco/spare_view.py --spares $(VIEWS_DIR)/$(DESIGN)_spares.txt --used $(ECO_USED) \
	  --out $(ECO_VIEWS_DIR)/$(DESIGN)_spares.txt

# Check the marked list against the fix's netlist and DEF
check-eco-views-spares: eco-spare-view
	$(PYTHON) scripts/check_views.py --only-spares --views $(ECO_VIEWS_DIR) --spares $(ECO_VIEWS_DIR)/$(DESIGN)_spares.txt \
	  --used $(ECO_USED) --netlist $(ECO_BUILD)/final/$(DESIGN).v --def $(ECO_BUILD)/final/$(DESIGN).def

# Show that the views' spare check fails on broken copies of the marked list and netlist
views-eco-spares-broken: eco-spare-view
	$(PYTHON) tests/views/spares_broken.py --spares $(ECO_VIEWS_DIR)/$(DESIGN)_spares.txt --used $(ECO_USED) \
	  --netlist $(ECO_BUILD)/final/$(DESIGN).v --def $(ECO_BUILD)/final/$(DESIGN).def --work $(ECO_BUILD)/views_spares_broken

# Show that the mask comparison fails on broken copies of the fix's GDS: an
# M1 shape added beside a used spare, and an M5 wire moved
ECO_MASK_SPARE ?= spare_g46_nand_0
eco-masks-broken: eco-masks
	$(PYTHON) tests/masks/broken.py --base $(FINAL_DIR)/$(DESIGN).gds --final $(ECO_BUILD)/final/$(DESIGN).gds \
	  --def $(ECO_BUILD)/final/$(DESIGN).def --spare $(ECO_MASK_SPARE) --platform $(PLATFORM_DIR) \
	  --held $(ECO_HELD_LAYERS) --work $(ECO_BUILD)/masks_broken
