# TESTBENCH RUNS
# Included by the top Makefile after tools.mk; also usable alone with make -f tools/sim.mk.
SIM_EXE ?= poppy
SIM_THREADS ?= 4
SIM_BUILD ?= build/tb
SIM_PERIOD_NS ?= 1.1765
SIM_SEED ?= 1

SIM_RTL_DIR ?= rtl
SIM_RTL = $(SIM_RTL_DIR)/needlefish_pkg.sv $(filter-out $(SIM_RTL_DIR)/needlefish_pkg.sv,$(sort $(wildcard $(SIM_RTL_DIR)/*.sv)))
SIM_MODELS = $(sort $(wildcard tb/models/*.sv))
SIM_BENCH = tb/needlefish_model.sv tb/needlefish_tb.sv
SIM_CELLS = $(SIM_BUILD)/cells/asap7_seq_L.v
SIM_SOURCES = $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)

# A run is a test name, with -N for a seed (random-2 runs +test=random +seed=2).
RUNS ?= workload latency config reset ordering conflict stall single_stream random-1 random-2
sim_plusargs = args="+test=$${run%%-*}"; case $$run in *-*) args="$$args +seed=$${run\#*-}";; esac; \
	  args="$$args +period_ns=$(SIM_PERIOD_NS)"

# A run passes on exit status 0 with BENCH PASS as its last BENCH line and no BENCH FAIL.
sim_verdict = if [ $$status -eq 0 ] && ! grep -q '^BENCH FAIL' $$log && [ "$$(grep '^BENCH ' $$log | tail -n 1)" = "BENCH PASS" ]; \
	  then echo "$(1) $$run PASS $$seconds s"; else echo "$(1) $$run FAIL $$seconds s (see $$log)"; failed=1; fi; \
	  grep '^FIGURE' $$log || true
sim_seconds = seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.2f", end - start }')

.PHONY: bench bench-verilator bench-sim xcheck xcheck-bad

# KIT CELLS
# The clock gates instantiate the kit's LVT gate cell, whose kit ships Verilog for the RVT
# cells only. A renamed run-time copy of the RVT models stands in, outside the repository.
SIM_KIT_SEQ ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(SIM_CELLS): $(SIM_KIT_SEQ)
	mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

bench: bench-verilator bench-sim

# VERILATOR
$(SIM_BUILD)/verilator/needlefish_tb: $(SIM_SOURCES) $(SIM_CELLS)
	mkdir -p $(SIM_BUILD)/verilator
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module needlefish_tb -Mdir $(SIM_BUILD)/verilator -o needlefish_tb $(SIM_SOURCES) $(SIM_CELLS)

bench-verilator: $(SIM_BUILD)/verilator/needlefish_tb
	mkdir -p $(SIM_BUILD)/logs
	@failed=0; for run in $(RUNS); do \
	  log=$(SIM_BUILD)/logs/verilator-$$run.log; \
	  $(sim_plusargs); \
	  start=$$(date +%s.%N); \
	  $(SIM_BUILD)/verilator/needlefish_tb $$args +verilator+quiet > $$log 2>&1; status=$$?; \
	  $(sim_seconds); \
	  $(call sim_verdict,verilator); \
	done; exit $$failed

# SIMULATOR
$(SIM_BUILD)/files.f: $(SIM_SOURCES) $(SIM_CELLS)
	mkdir -p $(SIM_BUILD)
	printf '%s\n' $(SIM_SOURCES) $(SIM_CELLS) > $@

bench-sim: $(SIM_BUILD)/files.f
	mkdir -p $(SIM_BUILD)/logs $(SIM_BUILD)/sim-cache
	@failed=0; for run in $(RUNS); do \
	  log=$(SIM_BUILD)/logs/sim-$$run.log; \
	  $(sim_plusargs); \
	  start=$$(date +%s.%N); \
	  $(SIM_EXE) sim -f $(SIM_BUILD)/files.f --top needlefish_tb --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	    --build-threads $(SIM_THREADS) --cache $(SIM_BUILD)/sim-cache $$args > $$log 2>&1; status=$$?; \
	  $(sim_seconds); \
	  $(call sim_verdict,sim); \
	done; exit $$failed

# FOUR-STATE CHECK
# The xcheck run of the bench from unknown register contents, then with the design in two
# states from random contents. The bench fails on any unknown control output after reset.
XCHECK_STARTS ?= unknown random-1 random-2
XCHECK_BUILD ?= $(SIM_BUILD)/xcheck
XCHECK_PATCH = tests/cases/xcheck_port_count_reset.patch

$(XCHECK_BUILD)/files.f: $(SIM_SOURCES) $(SIM_CELLS)
	mkdir -p $(XCHECK_BUILD)
	printf '%s\n' $(SIM_SOURCES) $(SIM_CELLS) > $@

xcheck: $(XCHECK_BUILD)/files.f
	mkdir -p $(XCHECK_BUILD)/logs $(SIM_BUILD)/sim-cache
	@failed=0; for run in $(XCHECK_STARTS); do \
	  log=$(XCHECK_BUILD)/logs/xcheck-$$run.log; \
	  case $$run in random-*) state="--two-state=random:$${run#random-} --two-state-module needlefish";; *) state="";; esac; \
	  start=$$(date +%s.%N); \
	  $(SIM_EXE) sim -f $(XCHECK_BUILD)/files.f --top needlefish_tb --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	    --build-threads $(SIM_THREADS) --cache $(SIM_BUILD)/sim-cache $$state +test=xcheck \
	    +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  $(sim_seconds); \
	  $(call sim_verdict,xcheck); \
	done; exit $$failed

# A copy of the RTL whose port buffer count has lost its reset must fail with an unknown output.
xcheck-bad: $(SIM_CELLS)
	rm -rf $(SIM_BUILD)/xcheck-bad && mkdir -p $(SIM_BUILD)/xcheck-bad && cp -r $(SIM_RTL_DIR) $(SIM_BUILD)/xcheck-bad/rtl
	patch -s -p1 -d $(SIM_BUILD)/xcheck-bad < $(XCHECK_PATCH)
	! $(MAKE) -f tools/sim.mk xcheck SIM_BUILD=$(SIM_BUILD) SIM_RTL_DIR=$(SIM_BUILD)/xcheck-bad/rtl XCHECK_BUILD=$(SIM_BUILD)/xcheck-bad XCHECK_STARTS=unknown
	grep -q '^ERROR .*unknown control output' $(SIM_BUILD)/xcheck-bad/logs/xcheck-unknown.log
	@echo "xcheck-bad: the copy without the reset failed as expected"
