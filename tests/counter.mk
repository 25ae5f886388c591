# COUNTER BENCH
# The event counters across the carry out of their lower 16 bits, in Verilator. Runs alone
# with make -f tests/counter.mk, and can be included by the top Makefile.
COUNTER_BUILD ?= build/counter
COUNTER_THREADS ?= 4
COUNTER_PERIOD_NS ?= 1.1765
COUNTER_RTL_DIR ?= rtl
COUNTER_RTL = $(COUNTER_RTL_DIR)/needlefish_pkg.sv \
  $(filter-out $(COUNTER_RTL_DIR)/needlefish_pkg.sv,$(sort $(wildcard $(COUNTER_RTL_DIR)/*.sv)))
COUNTER_MODELS = $(sort $(wildcard tb/models/*.sv))
COUNTER_BENCH = tests/counter_tb.sv
COUNTER_LOG = $(COUNTER_BUILD)/logs/counters.log

.PHONY: counter-bench counter-bench-bad

# KIT CELLS
# The clock gates instantiate the kit's LVT gate cell, which has no Verilog model, so a renamed
# copy of the RVT model stands in.
FLOW_HOME ?= /opt/orfs/flow
COUNTER_KIT_SEQ ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
COUNTER_CELLS = $(COUNTER_BUILD)/cells/asap7_seq_L.v

$(COUNTER_CELLS): $(COUNTER_KIT_SEQ)
	mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

# BUILD AND RUN
$(COUNTER_BUILD)/verilator/counter_tb: $(COUNTER_RTL) $(COUNTER_MODELS) $(COUNTER_BENCH) $(COUNTER_CELLS)
	mkdir -p $(COUNTER_BUILD)/verilator
	verilator --binary --timing -j $(COUNTER_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module counter_tb -Mdir $(COUNTER_BUILD)/verilator -o counter_tb $^

# Passes on exit status 0 with BENCH PASS as the last BENCH line and no BENCH FAIL.
counter-bench: $(COUNTER_BUILD)/verilator/counter_tb
	mkdir -p $(dir $(COUNTER_LOG))
	@start=$$(date +%s.%N); \
	$(COUNTER_BUILD)/verilator/counter_tb +test=counters +period_ns=$(COUNTER_PERIOD_NS) +verilator+quiet \
	  > $(COUNTER_LOG) 2>&1; status=$$?; \
	seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.2f", end - start }'); \
	grep '^BENCH' $(COUNTER_LOG) | tail -n 1; \
	if [ $$status -eq 0 ] && ! grep -q '^BENCH FAIL' $(COUNTER_LOG) && \
	   [ "$$(grep '^BENCH ' $(COUNTER_LOG) | tail -n 1)" = "BENCH PASS" ]; \
	then echo "counters PASS $$seconds s"; else echo "counters FAIL $$seconds s (see $(COUNTER_LOG))"; exit 1; fi

# BAD INPUT
# A copy of the RTL whose counters never carry into their upper half must fail on a read of
# EVENTS0 past 65,535.
COUNTER_BAD = $(COUNTER_BUILD)/bad
COUNTER_CARRY = if (low_sum\[HALF_BITS\]) begin

counter-bench-bad:
	rm -rf $(COUNTER_BAD) && mkdir -p $(COUNTER_BAD) && cp -r $(COUNTER_RTL_DIR) $(COUNTER_BAD)/rtl
	sed -i "s/$(COUNTER_CARRY)/if (1'b0) begin/" $(COUNTER_BAD)/rtl/config_regs.sv
	@test "$$(grep -c "$(COUNTER_CARRY)" $(COUNTER_RTL_DIR)/config_regs.sv)" = 1 && \
	  ! grep -q "$(COUNTER_CARRY)" $(COUNTER_BAD)/rtl/config_regs.sv || \
	  { echo "counter-bench-bad: no single upper-half carry to remove in $(COUNTER_RTL_DIR)/config_regs.sv"; exit 1; }
	! $(MAKE) --no-print-directory -f tests/counter.mk counter-bench COUNTER_BUILD=$(COUNTER_BAD) \
	  COUNTER_RTL_DIR=$(COUNTER_BAD)/rtl COUNTER_THREADS=$(COUNTER_THREADS) FLOW_HOME=$(FLOW_HOME)
	grep -q '^ERROR .*EVENTS0 reads [0-9]* (0x0000[0-9a-f]*), expected [0-9]* to' $(COUNTER_BAD)/logs/counters.log
	@grep '^ERROR' $(COUNTER_BAD)/logs/counters.log | head -n 4
	@echo "counter-bench-bad: the copy without the upper-half carry failed as expected"
