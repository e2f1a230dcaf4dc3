# TOP-LEVEL TESTBENCH
BENCH_DIR := $(BUILD)/bench
BENCH_BIN := $(BENCH_DIR)/obj/Vbishamon_tb
BENCH_RTL ?= rtl/common/bishamon_pkg.sv \
	$(filter-out rtl/common/bishamon_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
	$(sort $(wildcard rtl/macros/*.sv rtl/bank/*.sv rtl/frontend/*.sv rtl/top/*.sv))
BENCH_TB := tb/bishamon_tb_pkg.sv tb/bishamon_tb.sv
BENCH_PERIOD := +period_ns=0.937

# Runs as test:seed, the same list as the bench's plusargs in the design file
BENCH_RUNS := workload:1 random:2 latency:3 insert_interval:4 mixed:5 mixed:6 \
	clear_race:7 reorder_full:8 reset:9 reset:10 versions:11 stall:12

.PHONY: bench bench-build bench-trace model-test

bench-build: $(BENCH_BIN)

# The testbench's tasks become one C++ function of about 17 MB, which the
# compiler takes five minutes to optimize, so the bench is compiled without
# optimization. Its runs then take seconds each.
$(BENCH_BIN): $(BENCH_RTL) $(BENCH_TB) mk/bench.mk
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
		--timescale 1ns/1ps --top-module bishamon_tb --threads 1 -j $(THREADS) \
		-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
		-Mdir $(BENCH_DIR)/obj -o Vbishamon_tb $(BENCH_RTL) $(BENCH_TB) \
		> $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# A run passes when it ends with BENCH PASS and exits cleanly.
bench: $(BENCH_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		test=$${run%%:*}; seed=$${run##*:}; \
		log=$(BENCH_DIR)/$${test}_$${seed}.log; \
		start=$$(date +%s%N); \
		timeout 120 $(BENCH_BIN) +test=$$test +seed=$$seed $(BENCH_PERIOD) > $$log 2>&1; \
		code=$$?; \
		milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$$' $$log | tail -1); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
			verdict=PASS; \
		else \
			verdict=FAIL; failed=1; \
		fi; \
		printf '%-28s %-4s %6d ms  %s\n' "+test=$$test +seed=$$seed" $$verdict $$milliseconds \
			"$$(grep '^FIGURE ' $$log | cut -d' ' -f2- | tr '\n' ' ')"; \
		if [ $$verdict = FAIL ]; then grep -m1 -e 'BENCH FAIL' -e '%Error' $$log || echo "  $$last"; fi; \
	done; \
	exit $$failed

bench-trace: $(BENCH_BIN)
	python3 tests/check_trace.py --binary $(BENCH_BIN)

model-test:
	python3 -m pytest -q -p no:cacheprovider model/test_bishamon_ref.py
