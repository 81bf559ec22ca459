# Mover unit: receive payload mover and transmit payload fetcher

MOVER_DIR  := $(BUILD)/mover
MOVER_SRC  := $(sort $(wildcard rtl/mover/*.v)) rtl/include/hv_defs.vh
MOVER_SEED ?= 1

.PHONY: mover-lint mover-synth mover-ooc

mover-lint: $(MOVER_DIR)/lint.ok

$(MOVER_DIR)/lint.ok: $(call hv_stamp,mover_src,$(MOVER_SRC))
	@mkdir -p $(MOVER_DIR)
	@echo "mover-lint: verilator -Wall on rtl/mover"
	verilator --lint-only -Wall -Irtl/include --top-module hv_mover $(filter %.v,$(MOVER_SRC))
	@touch $@

mover-synth: $(MOVER_DIR)/hv_mover.json

$(MOVER_DIR)/hv_mover.json: $(call hv_stamp,mover_src,$(MOVER_SRC)) mk/mover.mk
	@mkdir -p $(MOVER_DIR)
	@echo "mover-synth: yosys synth_ecp5, log in $(MOVER_DIR)/synth.log"
	yosys -q -l $(MOVER_DIR)/synth.log -p "read_verilog -Irtl/include $(filter %.v,$(MOVER_SRC)); \
	  synth_ecp5 -top hv_mover -json $@; tee -o $(MOVER_DIR)/synth_stat.txt stat"
	@grep -E "LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D" $(MOVER_DIR)/synth_stat.txt | tail -6
	@! grep -q MULT18X18D $(MOVER_DIR)/synth_stat.txt || (echo "mover-synth: multiplier found"; exit 1)

# The clock is set from a pre-pack script because an LPF would make nextpnr
# treat every top-level port as a package pin. 125 MHz leaves a third of
# margin over the 93.75 MHz of core_clk.
$(MOVER_DIR)/ooc_clocks.py: mk/mover.mk
	@mkdir -p $(MOVER_DIR)
	@echo 'ctx.addClock("core_clk", 125.0)' > $@

mover-ooc: $(MOVER_DIR)/hv_mover.json $(MOVER_DIR)/ooc_clocks.py
	@echo "mover-ooc: nextpnr-ecp5 out of context, seed $(MOVER_SEED)"
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
	  --placer static --seed $(MOVER_SEED) \
	  --json $(MOVER_DIR)/hv_mover.json --pre-pack $(MOVER_DIR)/ooc_clocks.py \
	  --report $(MOVER_DIR)/ooc_report_$(MOVER_SEED).json \
	  --write $(MOVER_DIR)/hv_mover_routed_$(MOVER_SEED).json \
	  -l $(MOVER_DIR)/ooc_$(MOVER_SEED).log > /dev/null 2>&1 || \
	  (grep -E "ERROR" $(MOVER_DIR)/ooc_$(MOVER_SEED).log; exit 1)
	@grep -E "Max frequency for clock" $(MOVER_DIR)/ooc_$(MOVER_SEED).log | tail -1
	@grep -E "Max frequency for clock" $(MOVER_DIR)/ooc_$(MOVER_SEED).log | tail -1 | grep -q PASS || \
	  (echo "mover-ooc: core_clk misses 125 MHz"; exit 1)

# nextpnr runs on one core, so the three seeds run side by side. The
# committed seed must meet the clock, and so must one of the other two.
MOVER_SEEDS := 1 2 3

.PHONY: mover-ooc-seeds

mover-ooc-seeds: $(MOVER_DIR)/hv_mover.json $(MOVER_DIR)/ooc_clocks.py
	@echo "mover-ooc-seeds: nextpnr-ecp5 out of context, seeds $(MOVER_SEEDS) side by side"
	@for seed in $(MOVER_SEEDS); do \
	  ( nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
	      --placer static --seed $$seed \
	      --json $(MOVER_DIR)/hv_mover.json --pre-pack $(MOVER_DIR)/ooc_clocks.py \
	      --report $(MOVER_DIR)/ooc_report_$$seed.json \
	      --write $(MOVER_DIR)/hv_mover_routed_$$seed.json \
	      -l $(MOVER_DIR)/ooc_$$seed.log > /dev/null 2>&1; \
	    echo $$? > $(MOVER_DIR)/ooc_$$seed.rc ) & \
	done; wait
	@passed=0; \
	for seed in $(MOVER_SEEDS); do \
	  line=$$(grep -E "Max frequency for clock" $(MOVER_DIR)/ooc_$$seed.log | tail -1); \
	  echo "seed $$seed: $$line"; \
	  if [ "$$(cat $(MOVER_DIR)/ooc_$$seed.rc)" = 0 ] && echo "$$line" | grep -q PASS; then \
	    passed=$$((passed + 1)); \
	  elif [ $$seed = $(MOVER_SEED) ]; then \
	    echo "mover-ooc-seeds: committed seed $(MOVER_SEED) misses core_clk"; exit 1; \
	  fi; \
	done; \
	echo "mover-ooc-seeds: $$passed of 3 seeds meet core_clk"; \
	[ $$passed -ge 2 ]
