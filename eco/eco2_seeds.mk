# UPDATE_FIRST RATE SWEEP
# The workload on the patched copy over seeds 1 to 22, with CONTROL bit 1 set and with it clear.
# Each seed's rate on both ports is listed with the minimum and maximum. With the bit set, every
# rate must reach 0.9; with it clear, seed 1 must give the 0.9032 of release 1.3, and rates below
# 0.9 are only counted, because ECO 1 already gives them on 9 of the 22 seeds.
.PHONY: eco2-rate-seeds eco2-rate-seeds-clear

ECO2_SEEDS = $(shell seq 1 22)
ECO2_RATE_BUILD = build/tb/eco2-rates
ECO2_RATE_SIM = SIM_RTL_DIR=$(ECO2_COPY)/rtl SIM_BUILD=$(ECO2_RATE_BUILD) \
  SIM_BENCH="$(ECO2_COPY)/tb/needlefish_model.sv $(ECO2_COPY)/tb/needlefish_tb.sv"

# Runs test $(1) over the seeds, then tabulates the logs with the awk options $(2). The runs'
# own verdicts are ignored here, because a workload run below 0.9 fails, and the table judges.
define eco2_rate_sweep
	rm -f $(foreach seed,$(ECO2_SEEDS),$(ECO2_RATE_BUILD)/logs/verilator-$(1)-$(seed).log)
	-$(MAKE) --no-print-directory $(ECO2_RATE_SIM) RUNS="$(foreach seed,$(ECO2_SEEDS),$(1)-$(seed))" \
	  SIM_VERILATOR_FLAGS="$(VERILATOR_QUICK)" bench-verilator
	awk -v floor=0.9 $(2) -f scripts/eco2_rates.awk \
	  $(foreach seed,$(ECO2_SEEDS),$(ECO2_RATE_BUILD)/logs/verilator-$(1)-$(seed).log)
endef

eco2-rate-seeds: $(ECO2_SOURCE)/.applied
	$(call eco2_rate_sweep,update_first_workload,-v suffix=_update_first -v judge=1)

eco2-rate-seeds-clear: $(ECO2_SOURCE)/.applied
	$(call eco2_rate_sweep,workload,-v suffix= -v judge=0 -v expect_seed=1 -v expect_rate=0.9032)

# LATE-CLEAR MUTANT
# A copy whose update pipes see a clear of CONTROL bit 1 one cycle late must fail test=update_first with a bench error,
# not a build or run fault.
.PHONY: eco2-late-clear
ECO2_LATE_CLEAR = build/eco2/late_clear
ECO2_LATE_CLEAR_LOG = $(ECO2_LATE_CLEAR)/tb/logs/verilator-update_first.log

eco2-late-clear: $(ECO2_SOURCE)/.applied tests/cases/eco2_late_clear.patch
	rm -rf $(ECO2_LATE_CLEAR) && mkdir -p $(ECO2_LATE_CLEAR)
	cp -r $(ECO2_COPY)/rtl $(ECO2_COPY)/tb $(ECO2_LATE_CLEAR)/
	patch -s -p1 -d $(ECO2_LATE_CLEAR) < tests/cases/eco2_late_clear.patch
	! $(MAKE) --no-print-directory SIM_RTL_DIR=$(ECO2_LATE_CLEAR)/rtl SIM_BUILD=$(ECO2_LATE_CLEAR)/tb \
	  SIM_BENCH="$(ECO2_LATE_CLEAR)/tb/needlefish_model.sv $(ECO2_LATE_CLEAR)/tb/needlefish_tb.sv" RUNS=update_first \
	  SIM_VERILATOR_FLAGS="$(VERILATOR_QUICK)" bench-verilator
	@grep -q '^BENCH FAIL' $(ECO2_LATE_CLEAR_LOG) || { echo "eco2-late-clear: no bench failure in $(ECO2_LATE_CLEAR_LOG)"; exit 1; }
	@grep -m 5 -E '^(ERROR|BENCH FAIL)' $(ECO2_LATE_CLEAR_LOG)
	@echo "eco2-late-clear: the late-clear copy failed test=update_first, as expected"
