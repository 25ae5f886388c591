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

.PHONY: bench bench-verilator bench-sim bench-12 xcheck xcheck-bad

# KIT CELLS
# The clock gates instantiate the kit's LVT gate cell, whose kit ships Verilog for the RVT
# cells only. A renamed run-time copy of the RVT models stands in, outside the repository.
SIM_KIT_SEQ ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(SIM_CELLS): $(SIM_KIT_SEQ)
	mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

bench: bench-verilator bench-sim

# VERILATOR
# SIM_VERILATOR_FLAGS can ask for the quick build of bench-12 where a run is short.
SIM_VERILATOR_FLAGS ?=
VERILATOR_QUICK = --output-groups $(SIM_THREADS) --output-split-cfuncs 1000 \
  -MAKEFLAGS 'OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0'

$(SIM_BUILD)/verilator/needlefish_tb: $(SIM_SOURCES) $(SIM_CELLS)
	mkdir -p $(SIM_BUILD)/verilator
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style $(SIM_VERILATOR_FLAGS) \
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

# TWELVE BANKS
# The same bench on a copy of the top whose PATTERN_BANKS default is 12, the low end of the
# accepted range. The C++ is compiled without optimization, which builds in about a minute
# where the optimized build takes several, and the runs are short.
BANKS12_BUILD ?= $(SIM_BUILD)/banks12
BANKS12_RUNS ?= ordering random-1 random-2 workload
BANKS12_TOP = $(BANKS12_BUILD)/rtl/needlefish.sv
BANKS12_SOURCES = $(patsubst $(SIM_RTL_DIR)/needlefish.sv,$(BANKS12_TOP),$(SIM_SOURCES))

$(BANKS12_TOP): $(SIM_RTL_DIR)/needlefish.sv
	mkdir -p $(dir $@)
	sed 's/^\(  parameter int PATTERN_BANKS = \)16$$/\112/' $< > $@
	grep -q '^  parameter int PATTERN_BANKS = 12$$' $@ || { echo "bench-12: no PATTERN_BANKS default of 16 in $<"; rm -f $@; exit 1; }

$(BANKS12_BUILD)/verilator/needlefish_tb: $(BANKS12_SOURCES) $(SIM_CELLS)
	mkdir -p $(BANKS12_BUILD)/verilator
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style $(VERILATOR_QUICK) \
	  --top-module needlefish_tb -Mdir $(BANKS12_BUILD)/verilator -o needlefish_tb $(BANKS12_SOURCES) $(SIM_CELLS)

bench-12: $(BANKS12_BUILD)/verilator/needlefish_tb
	mkdir -p $(BANKS12_BUILD)/logs
	@failed=0; for run in $(BANKS12_RUNS); do \
	  log=$(BANKS12_BUILD)/logs/verilator-$$run.log; \
	  $(sim_plusargs); \
	  start=$$(date +%s.%N); \
	  $(BANKS12_BUILD)/verilator/needlefish_tb $$args +verilator+quiet > $$log 2>&1; status=$$?; \
	  $(sim_seconds); \
	  $(call sim_verdict,banks12); \
	  grep -q '^cycle [0-9]*: PATTERN_BANKS 12$$' $$log || { echo "banks12 $$run did not see 12 banks"; failed=1; }; \
	  if [ $$run = ordering ]; then \
	    grep 'shared-key case on' $$log || { echo "banks12 ordering did not play the shared-key case"; failed=1; }; \
	  fi; \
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

# INTERFACE PROBE
# Measurements for the run records: a packet's response time and two regions' shared filter slots. The probe prints
# FIGURE lines and judges nothing; a run fails only where it could not run as meant.
PROBE_BUILD ?= $(SIM_BUILD)/probe
PROBE_RUNS ?= packet_latency slot_share
PROBE_BENCH = tests/interface_probe_tb.sv

.PHONY: interface-probe

$(PROBE_BUILD)/files.f: $(SIM_RTL) $(SIM_MODELS) $(PROBE_BENCH) $(SIM_CELLS)
	mkdir -p $(PROBE_BUILD)
	printf '%s\n' $(SIM_RTL) $(SIM_MODELS) $(PROBE_BENCH) $(SIM_CELLS) > $@

interface-probe: $(PROBE_BUILD)/files.f
	mkdir -p $(PROBE_BUILD)/logs $(SIM_BUILD)/sim-cache
	@failed=0; for run in $(PROBE_RUNS); do \
	  log=$(PROBE_BUILD)/logs/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(SIM_EXE) sim -f $(PROBE_BUILD)/files.f --top interface_probe_tb --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	    --build-threads $(SIM_THREADS) --cache $(SIM_BUILD)/sim-cache +test=$$run +period_ns=$(SIM_PERIOD_NS) \
	    > $$log 2>&1; status=$$?; \
	  $(sim_seconds); \
	  grep -E '^(FIGURE|ERROR)' $$log || true; \
	  if [ $$status -eq 0 ] && grep -q "^PROBE DONE $$run" $$log; then echo "probe $$run ran in $$seconds s"; \
	  else echo "probe $$run did not run as meant (see $$log)"; failed=1; fi; \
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

# SCAN SHIFT
# Every chain of the final netlist flushed in four states with scan_en high. The chain
# lengths come from the stitch report, through a generated include.
FLOW_BUILD ?= build/needlefish
FLOW_HOME ?= /opt/orfs/flow
SCAN_BUILD ?= build/scan
SCAN_NETLIST ?= $(FLOW_BUILD)/results/asap7/needlefish/eco/6_final.v
SCAN_REPORT ?= $(FLOW_BUILD)/reports/asap7/needlefish/base/scan_chains.txt
SCAN_BENCH = tb/scan_shift_tb.sv
SCAN_TABLE = $(SCAN_BUILD)/scan_chain_lengths.svh
SCAN_RUN ?= final
SCAN_BAD_CHAIN ?= 7
SCAN_BAD_POSITION ?= 400

# The netlist holds LVT and SLVT cells, and the kit ships Verilog for RVT only, so each
# RVT file gets a renamed run-time copy for either flavour.
SCAN_KIT_CELLS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
SCAN_CELLS = $(foreach vt,L SL,$(addprefix $(SCAN_BUILD)/cells/,$(subst _RVT_,_$(vt)VT_,$(notdir $(SCAN_KIT_CELLS)))))

.PHONY: scan-shift scan-shift-bad

$(SCAN_CELLS) &: $(SCAN_KIT_CELLS)
	@test -n "$(SCAN_KIT_CELLS)" || (echo "scan-shift: no cell models under $(FLOW_HOME)"; exit 1)
	mkdir -p $(SCAN_BUILD)/cells
	for file in $(SCAN_KIT_CELLS); do for vt in L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(SCAN_BUILD)/cells/$$(basename $$file | sed "s/_RVT_/_$${vt}VT_/"); \
	done; done

$(SCAN_TABLE): $(SCAN_REPORT) scripts/scan_chain_table.tcl
	mkdir -p $(SCAN_BUILD)
	tclsh scripts/scan_chain_table.tcl $(SCAN_REPORT) $@

# Runs the bench on netlist $(1), writing run folder $(2).
define scan_shift_run
	@test -f $(1) || (echo "scan-shift: no netlist $(1)"; exit 1)
	mkdir -p $(2) $(SCAN_BUILD)/sim-cache
	printf '%s\n' $(SCAN_CELLS) $(SIM_MODELS) $(1) $(SCAN_BENCH) > $(2)/files.f
	@log=$(2)/scan_shift.log; run=shift; start=$$(date +%s.%N); \
	$(SIM_EXE) sim -f $(2)/files.f +incdir+$(SCAN_BUILD) --top scan_shift_tb --seed $(SIM_SEED) -nospecify \
	  --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(SCAN_BUILD)/sim-cache \
	  > $$log 2>&1; status=$$?; \
	$(sim_seconds); \
	grep -E '^(CHAIN|ERROR|BENCH)' $$log | head -n 60; \
	failed=0; $(call sim_verdict,scan); exit $$failed
endef

scan-shift: $(SCAN_CELLS) $(SCAN_TABLE) $(SIM_MODELS) $(SCAN_BENCH)
	$(call scan_shift_run,$(SCAN_NETLIST),$(SCAN_BUILD)/$(SCAN_RUN))

# Two neighbouring flops of one chain exchange their scan inputs in a copy of the netlist.
# The bench must fail on that chain alone, and find it one flop short.
scan-shift-bad: $(SCAN_CELLS) $(SCAN_TABLE) $(SIM_MODELS) $(SCAN_BENCH)
	tclsh scripts/break_scan_chain.tcl $(SCAN_NETLIST) $(SCAN_BUILD)/bad/6_final.v $(SCAN_BAD_CHAIN) $(SCAN_BAD_POSITION)
	! $(MAKE) --no-print-directory -f tools/sim.mk scan-shift SCAN_NETLIST=$(SCAN_BUILD)/bad/6_final.v \
	  SCAN_BUILD=$(SCAN_BUILD) SCAN_REPORT=$(SCAN_REPORT) FLOW_HOME=$(FLOW_HOME) SCAN_RUN=bad
	grep -q '^ERROR chain $(SCAN_BAD_CHAIN): shifts as ' $(SCAN_BUILD)/bad/scan_shift.log
	test -z "$$(grep '^ERROR' $(SCAN_BUILD)/bad/scan_shift.log | grep -v -e '^ERROR chain $(SCAN_BAD_CHAIN):' -e '^ERROR: ')"
	@echo "scan-shift-bad: chain $(SCAN_BAD_CHAIN) with two links exchanged failed as expected"
