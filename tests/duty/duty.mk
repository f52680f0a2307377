# Clock-gate duty on the workload run

DUTY_DIR = $(BUILD)/duty

.PHONY: gate-duty gate-duty-broken

# Compare with the synthesized netlist's clock gates only where one has been
# built, or with the netlist that DUTY_NETLIST names (none where it is empty)
DUTY_NETLIST ?= $(wildcard $(SYNTH_NETLIST))

gate-duty:
	@mkdir -p $(DUTY_DIR)
	@if [ -n "$(DUTY_NETLIST)" ]; then \
	  $(PYTHON) scripts/gate_duty.py --work $(DUTY_DIR)/rtl --simulator "$(SIM)" --netlist $(DUTY_NETLIST) \
	    --level $(LEVEL); \
	else \
	  echo "gate-duty: no netlist given, so the clock gates are not compared with a netlist"; \
	  $(PYTHON) scripts/gate_duty.py --work $(DUTY_DIR)/rtl --simulator "$(SIM)"; \
	fi

gate-duty-broken:
	@mkdir -p $(DUTY_DIR)
	$(PYTHON) tests/duty/broken.py --work $(DUTY_DIR)/broken --simulator "$(SIM)"
