# The bench list at the shorter core_clk periods, and its broken copy

BENCH_PERIODS ?= 0.9,0.833,0.8
BENCH_JOBS ?= 4

.PHONY: bench-periods bench-periods-broken

bench-periods:
	$(PYTHON) scripts/bench_periods.py --work $(BUILD)/bench_periods --build "$(BENCH_BUILD)" \
	  --periods $(BENCH_PERIODS) --jobs $(BENCH_JOBS)

bench-periods-broken:
	$(PYTHON) tests/periods/broken.py --work $(BUILD)/bench_periods_broken --build "$(BENCH_BUILD)" \
	  --jobs $(BENCH_JOBS)
