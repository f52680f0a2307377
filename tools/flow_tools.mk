# Tool commands for layout, pictures and the scan shift simulation

# Layout steps take OpenROAD scripts
PNR ?= laypnr -exit

# The picture needs OpenROAD's own GUI
OPENROAD ?= openroad

# KLayout's Python for the GDS merge
PYTHON_EXE ?= /opt/eda/bin/python3

# Netlist simulation, four-state, without specify blocks
SCAN_SIM ?= poppy sim --threads 1 -nospecify
