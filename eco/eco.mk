# Release 1.3: the EVENTS register as a metal-only change on the 1.2 layout

ECO_BUILD := build/aln_eco
ECO_RTL_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_BENCH := $(ECO_BUILD)/tb/aln_tb.sv

.PHONY: eco-sources

# Apply the RTL and bench patches to copies in the build folder
# A copy is rewritten only when its content changes, so that the stages
# below it keep their hashes.
eco-sources:
	@rm -rf $(ECO_BUILD)/patched
	@mkdir -p $(ECO_BUILD)/patched/tb $(ECO_BUILD)/rtl $(ECO_BUILD)/tb
	@cp -r rtl $(ECO_BUILD)/patched/
	@cp tb/aln_tb.sv $(ECO_BUILD)/patched/tb/
	@cd $(ECO_BUILD)/patched && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch
	@if [ -f eco/tb.patch ]; then cd $(ECO_BUILD)/patched && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/eco/tb.patch; fi
	@for file in $$(cd $(ECO_BUILD)/patched && find rtl tb -name '*.sv'); do \
	  cmp -s $(ECO_BUILD)/patched/$$file $(ECO_BUILD)/$$file || cp $(ECO_BUILD)/patched/$$file $(ECO_BUILD)/$$file; \
	done
	@echo "eco-sources: patched RTL in $(ECO_BUILD)/rtl, bench in $(ECO_BENCH)"
