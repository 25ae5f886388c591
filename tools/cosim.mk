# LOCKSTEP CO-SIMULATION
# Included by the top Makefile after tools/sim.mk, whose cell models, plusargs and verdict it takes; also usable alone
# with make -f tools/cosim.mk.
COSIM_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
ifndef sim_verdict
include $(dir $(COSIM_MAKEFILE))sim.mk
endif

NAME ?= needlefish
COSIM_BUILD ?= build/cosim/$(NAME)
COSIM_RTL_DIR ?= rtl
COSIM_BENCH ?= tb/needlefish_model.sv tb/needlefish_tb.sv
COSIM_NETLIST ?= $(FLOW_BUILD)/results/asap7/needlefish/eco/6_final.v
COSIM_PAIR = tests/cosim/needlefish_pair.sv
COSIM_BREAK = tests/cosim/break_hit_link.py

# Every run of the bench in which the filter sets a hit flag, about half a minute in all on the netlist. The latency
# run sets neither flag, so it would fail here.
COSIM_RUNS ?= workload config reset ordering conflict stall single_stream random-1 random-2

# The top is renamed in the copies, so every other RTL file is taken as it stands.
COSIM_RTL = $(COSIM_RTL_DIR)/needlefish_pkg.sv \
  $(filter-out $(addprefix $(COSIM_RTL_DIR)/,needlefish_pkg.sv needlefish.sv),$(sort $(wildcard $(COSIM_RTL_DIR)/*.sv)))

.PHONY: cosim cosim-bad

# RENAMED TOPS
# Copies $(1) to $(3) with module needlefish renamed $(2). The copy must differ in that one line alone.
cosim_rename = sed -E 's/^(\s*module\s+)needlefish\b/\1$(2)/' $(1) > $(3) && \
	test "$$(diff $(1) $(3) | grep -c '^>')" = 1 && test "$$(grep -cE '^\s*module\s+$(2)\b' $(3))" = 1 || \
	{ echo "cosim: $(1) does not hold exactly one module needlefish to rename"; rm -f $(3); exit 1; }

# Writes run folder $(2) for netlist $(1): both renamed tops and the file list.
define cosim_prepare
	@test -f $(1) || { echo "cosim: no netlist $(1)"; exit 1; }
	@test -f $(COSIM_RTL_DIR)/needlefish.sv || { echo "cosim: no RTL top in $(COSIM_RTL_DIR)"; exit 1; }
	mkdir -p $(2)/source $(2)/logs $(2)/sim-cache
	$(call cosim_rename,$(COSIM_RTL_DIR)/needlefish.sv,needlefish_rtl,$(2)/source/needlefish_rtl.sv)
	$(call cosim_rename,$(1),needlefish_netlist,$(2)/source/needlefish_netlist.v)
	printf '%s\n' $(SCAN_CELLS) $(SIM_MODELS) $(COSIM_RTL) $(2)/source/needlefish_rtl.sv \
	  $(2)/source/needlefish_netlist.v $(COSIM_PAIR) $(COSIM_BENCH) > $(2)/files.f
endef

# RUNS
# Runs $(2) in folder $(1), leaving failed=1 if any fails. A run passes on the bench's verdict, which the pair's own
# errors turn, and only with the pair's figures in its log.
cosim_runs = failed=0; for run in $(2); do \
	  log=$(1)/logs/$$run.log; \
	  $(sim_plusargs); \
	  start=$$(date +%s.%N); \
	  $(SIM_EXE) sim -f $(1)/files.f --top needlefish_tb --seed $(SIM_SEED) -nospecify --timescale 1ns/1ps \
	    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(1)/sim-cache $$args > $$log 2>&1; status=$$?; \
	  $(sim_seconds); \
	  grep -q '^FIGURE cosim_mismatches ' $$log || { echo "cosim $$run: no figures of the pair in $$log"; status=1; }; \
	  $(call sim_verdict,cosim); \
	  grep '^ERROR cosim' $$log | head -n 5; \
	done

cosim: $(SCAN_CELLS) $(COSIM_PAIR) $(COSIM_BENCH) $(SIM_MODELS)
	$(call cosim_prepare,$(COSIM_NETLIST),$(COSIM_BUILD))
	@$(call cosim_runs,$(COSIM_BUILD),$(COSIM_RUNS)); exit $$failed

# BAD INPUT
# A copy of the netlist whose first hit flag loads the next state of the second must fail, and its first mismatch must
# be on that flag.
COSIM_BAD_BUILD ?= $(COSIM_BUILD)-bad
COSIM_BAD_RUNS ?= $(firstword $(COSIM_RUNS))

cosim-bad: $(SCAN_CELLS) $(COSIM_PAIR) $(COSIM_BENCH) $(SIM_MODELS) $(COSIM_BREAK)
	@test -f $(COSIM_NETLIST) || { echo "cosim-bad: no netlist $(COSIM_NETLIST)"; exit 1; }
	mkdir -p $(COSIM_BAD_BUILD)
	python3 $(COSIM_BREAK) $(COSIM_NETLIST) $(COSIM_BAD_BUILD)/6_final.v
	$(call cosim_prepare,$(COSIM_BAD_BUILD)/6_final.v,$(COSIM_BAD_BUILD))
	@$(call cosim_runs,$(COSIM_BAD_BUILD),$(COSIM_BAD_RUNS)); \
	for run in $(COSIM_BAD_RUNS); do \
	  first=$$(grep -m 1 '^ERROR cosim cycle' $(COSIM_BAD_BUILD)/logs/$$run.log); \
	  case "$$first" in *' u_filter.filter_hit_q[0] '*) ;; \
	    *) echo "cosim-bad: $$run did not fail first on u_filter.filter_hit_q[0]"; exit 1;; esac; \
	done; \
	[ $$failed = 1 ] || { echo "cosim-bad: the broken netlist passed"; exit 1; }; \
	echo "cosim-bad: the netlist with filter_hit_q[0] on the wrong D net failed on that flag, as expected"
