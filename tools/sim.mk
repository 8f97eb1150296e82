# Simulation of the top-level testbench

BENCH_BUILD := build/tb
BENCH_DESIGN := designs/srh_top.json
BENCH_MODELS := tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 1.0
BENCH_STARTS ?= 1 2 3
BENCH_RESET_RUNS ?= +test=reset_core;+test=reset_reg;+test=reset_both

# Sources and runs come from the design description
bench_json = $(shell python3 -c "import json; d = json.load(open('$(BENCH_DESIGN)')); print($(1))")
BENCH_RTL = $(call bench_json,' '.join(d['files']))
BENCH_TB = $(call bench_json,' '.join(d['bench']['files']))
BENCH_TOP = $(call bench_json,d['bench']['top'])
BENCH_RUNS ?= $(call bench_json,';'.join(d['bench']['plusargs']))

POPPY_SIM = poppy sim --threads 1 --build-threads $(BENCH_THREADS) --timescale 1ns/1ps
VERILATOR_BINARY = verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal --timescale 1ns/1ps

# Every run ends on its verdict line, and the Verilator binary prints its own report after it
define bench_verdict
grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS'
endef

.PHONY: bench bench-verilator xcheck bench-random-start

# Project runs, four-state
bench:
	@mkdir -p $(BENCH_BUILD)/poppy
	@failed=0; runs='$(BENCH_RUNS)'; IFS=';'; for run in $$runs; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' =' ',-'); \
	  log=$(BENCH_BUILD)/poppy/$$name.log; \
	  start=$$(date +%s.%N); \
	  IFS=' '; $(POPPY_SIM) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) --top $(BENCH_TOP) $$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if $(call bench_verdict,$$log); then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf "%-34s %-4s %6.1f s  %s\n" "$$run" $$verdict $$seconds "$$(grep -m1 '^SUMMARY' $$log)"; \
	done; \
	exit $$failed

# The same runs in Verilator, as sign-off runs them
$(BENCH_BUILD)/verilator/V$(BENCH_TOP): $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB)
	@mkdir -p $(@D)
	$(VERILATOR_BINARY) --top-module $(BENCH_TOP) -Mdir $(@D) $^ > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

bench-verilator: $(BENCH_BUILD)/verilator/V$(BENCH_TOP)
	@failed=0; total=0; runs='$(BENCH_RUNS)'; IFS=';'; for run in $$runs; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' =' ',-'); \
	  log=$(BENCH_BUILD)/verilator/$$name.log; \
	  start=$$(date +%s.%N); \
	  IFS=' '; $< $$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  if $(call bench_verdict,$$log); then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf "%-34s %-4s %6.1f s  %s\n" "$$run" $$verdict $$seconds "$$(grep -m1 '^SUMMARY' $$log)"; \
	done; \
	printf "all runs: %.1f s\n" $$total; \
	exit $$failed

# Short four-state run from an all-X start: no control output may be unknown after reset
xcheck:
	@mkdir -p $(BENCH_BUILD)/xcheck
	@$(POPPY_SIM) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) --top $(BENCH_TOP) +test=xcheck \
	  +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/xcheck/xcheck.log 2>&1; \
	if $(call bench_verdict,$(BENCH_BUILD)/xcheck/xcheck.log); then echo "xcheck: PASS"; \
	else grep -E '^(ERROR|SUMMARY)' $(BENCH_BUILD)/xcheck/xcheck.log | head -20; echo "xcheck: FAIL"; exit 1; fi

# Reset runs from random start states of the design
bench-random-start:
	@mkdir -p $(BENCH_BUILD)/random_start
	@failed=0; for start in $(BENCH_STARTS); do \
	  runs='$(BENCH_RESET_RUNS)'; IFS=';'; for run in $$runs; do \
	    name=$$(echo "$$run" | tr -d '+' | tr ' =' ',-')-start$$start; \
	    log=$(BENCH_BUILD)/random_start/$$name.log; \
	    IFS=' '; $(POPPY_SIM) --two-state=random:$$start --two-state-module srh_top $(BENCH_MODELS) $(BENCH_RTL) \
	      $(BENCH_TB) --top $(BENCH_TOP) $$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    if $(call bench_verdict,$$log); then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	    printf "start %-3s %-28s %s\n" $$start "$$run" $$verdict; \
	  done; \
	done; \
	exit $$failed
