# Clock tree, routing, finish and ECO outputs

SCAN_DIR := $(BUILD)/scan_shift

.PHONY: clock-report vt-share scan-shift scan-shift-broken

# Measure core_clk insertion and skew on a stage (STAGE=4_cts by default)
clock-report:
	$(need_pnr)
	STAGE=$(or $(STAGE),4_cts) $(PNR) scripts/clock_report.tcl > $(BUILD)/clock_report.log 2>&1; \
	  status=$$?; grep '^clock_report' $(BUILD)/clock_report.log; exit $$status

# Count SLVT cells in the final layout
vt-share: eco
	$(PYTHON) scripts/vt_share.py $(FINAL_DIR)/$(DESIGN).def

# Shift a pattern through every scan chain of the final netlist
scan-shift: eco
	$(PYTHON) tests/scan_shift/run.py --netlist $(FINAL_DIR)/$(DESIGN).v --chains $(BUILD)/scan_chains.txt \
	  --work $(SCAN_DIR) --platform $(PLATFORM_DIR) --simulator "$(SCAN_SIM)"

# Show that a chain broken in the netlist fails the shift test
scan-shift-broken: eco
	! $(PYTHON) tests/scan_shift/run.py --netlist $(FINAL_DIR)/$(DESIGN).v --chains $(BUILD)/scan_chains.txt \
	  --work $(SCAN_DIR)_broken --platform $(PLATFORM_DIR) --simulator "$(SCAN_SIM)" --break-chain 3
