# Clock tree, routing, finish and ECO outputs

FINAL_INPUTS := $(SETTINGS) flow/finish.tcl
SCAN_DIR := $(BUILD)/scan_shift

.PHONY: clock-report vt-share gds final-picture scan-shift scan-shift-broken eco-gds

# Measure core_clk insertion and skew on a stage (STAGE=4_cts by default)
clock-report:
	$(need_pnr)
	STAGE=$(or $(STAGE),4_cts) $(PNR) scripts/clock_report.tcl > $(BUILD)/clock_report.log 2>&1; \
	  status=$$?; grep '^clock_report' $(BUILD)/clock_report.log; exit $$status

# Count SLVT cells in the final layout
vt-share: finish
	$(PYTHON) scripts/vt_share.py $(BUILD)/6_final.def

# Stream the final layout with the cells' layouts
gds: finish
	$(PYTHON_EXE) scripts/gds_merge.py $(BUILD)/6_final.def $(BUILD)/6_final.gds

eco-gds: eco
	$(PYTHON_EXE) scripts/gds_merge.py $(BUILD)/7_eco.def $(BUILD)/7_eco.gds

# Draw the routed layout
final-picture: finish
	QT_QPA_PLATFORM=offscreen STAGE=6_final $(OPENROAD) -no_init -exit scripts/picture.tcl > $(BUILD)/final_picture.log 2>&1
	@echo "final-picture: $(BUILD)/final.png"

# Shift a pattern through every scan chain of the final netlist
scan-shift: finish
	$(PYTHON) tests/scan_shift/run.py --netlist $(BUILD)/6_final.v --chains $(BUILD)/scan_chains.txt \
	  --work $(SCAN_DIR) --platform $(PLATFORM_DIR) --simulator "$(SCAN_SIM)"

# Show that a chain broken in the netlist fails the shift test
scan-shift-broken: finish
	! $(PYTHON) tests/scan_shift/run.py --netlist $(BUILD)/6_final.v --chains $(BUILD)/scan_chains.txt \
	  --work $(SCAN_DIR)_broken --platform $(PLATFORM_DIR) --simulator "$(SCAN_SIM)" --break-chain 3
