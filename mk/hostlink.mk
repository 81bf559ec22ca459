# Host link: receive half, transmit half and their wrapper

HOSTLINK_DIR   := $(BUILD)/hostlink
HOSTLINK_SRC   := $(sort $(wildcard rtl/hostlink/*.v))
HOSTLINK_TOPS  := hl_rx hl_tx hostlink
HOSTLINK_SEED  ?= 2
HOSTLINK_SEEDS := 1 2 3

.PHONY: hostlink-lint hostlink-synth hostlink-ooc hostlink-ooc-seeds

hostlink-lint: $(HOSTLINK_DIR)/lint.ok

$(HOSTLINK_DIR)/lint.ok: $(call hv_stamp,hostlink_src,$(HOSTLINK_SRC))
	@mkdir -p $(HOSTLINK_DIR)
	@for top in $(HOSTLINK_TOPS); do \
	  echo "hostlink-lint: verilator -Wall, top $$top"; \
	  verilator --lint-only -Wall -Irtl/include --top-module $$top $(HOSTLINK_SRC) || exit 1; \
	done
	@touch $@

hostlink-synth: $(foreach top,$(HOSTLINK_TOPS),$(HOSTLINK_DIR)/$(top).json)

$(HOSTLINK_DIR)/%.json: $(call hv_stamp,hostlink_src,$(HOSTLINK_SRC)) mk/hostlink.mk
	@mkdir -p $(HOSTLINK_DIR)
	@echo "hostlink-synth: yosys synth_ecp5, top $*, log in $(HOSTLINK_DIR)/synth_$*.log"
	yosys -q -l $(HOSTLINK_DIR)/synth_$*.log -p "read_verilog -Irtl/include $(HOSTLINK_SRC); \
	  synth_ecp5 -top $* -json $@.tmp; tee -o $(HOSTLINK_DIR)/synth_stat_$*.txt stat"
	@grep -E "LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D" $(HOSTLINK_DIR)/synth_stat_$*.txt | tail -6
	@! grep -q MULT18X18D $(HOSTLINK_DIR)/synth_stat_$*.txt || (echo "hostlink-synth: multiplier found in $*"; exit 1)
	mv $@.tmp $@

# Each half is timed alone with a third of margin on its clocks: the link
# clocks run at 150 MHz and are checked at 200 MHz, core_clk runs at
# 93.75 MHz and is checked at 125 MHz. A pre-pack script sets the clocks
# because an LPF would turn every top-level port into a package pin.
$(HOSTLINK_DIR)/ooc_clocks_hl_rx.py: mk/hostlink.mk
	@mkdir -p $(HOSTLINK_DIR)
	@printf '%s\n' 'ctx.addClock("hl_rx_clk", 200.0)' 'ctx.addClock("core_clk", 125.0)' > $@

$(HOSTLINK_DIR)/ooc_clocks_hl_tx.py: mk/hostlink.mk
	@mkdir -p $(HOSTLINK_DIR)
	@printf '%s\n' 'ctx.addClock("hl_tx_clk", 200.0)' 'ctx.addClock("core_clk", 125.0)' > $@

# Place, route and judge one half with one seed: half, seed
define hostlink_pnr
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --ignore-rel-clk \
  --placer static --seed $(2) \
  --json $(HOSTLINK_DIR)/$(1).json --pre-pack $(HOSTLINK_DIR)/ooc_clocks_$(1).py \
  --report $(HOSTLINK_DIR)/ooc_$(1)_$(2).json \
  --write $(HOSTLINK_DIR)/$(1)_routed_$(2).json \
  -l $(HOSTLINK_DIR)/ooc_$(1)_$(2).log > /dev/null 2>&1; \
echo $$? > $(HOSTLINK_DIR)/ooc_$(1)_$(2).rc
endef

HOSTLINK_OOC_DEPS := $(HOSTLINK_DIR)/hl_rx.json $(HOSTLINK_DIR)/hl_tx.json \
  $(HOSTLINK_DIR)/ooc_clocks_hl_rx.py $(HOSTLINK_DIR)/ooc_clocks_hl_tx.py

# Judge the runs of one seed: seed. A half passes only when nextpnr exited
# cleanly and reported both of its clocks, each with PASS.
define hostlink_judge
ok=1; \
for half in hl_rx hl_tx; do \
  log=$(HOSTLINK_DIR)/ooc_$${half}_$(1).log; \
  lines=$$(grep -E "Max frequency for clock" $$log 2>/dev/null | tail -2); \
  echo "$$lines" | sed "s/^/seed $(1) $$half: /"; \
  grep -E "TRELLIS_COMB:|DP16KD:" $$log 2>/dev/null | tail -2 | sed "s/^/seed $(1) $$half: /"; \
  if [ "$$(cat $(HOSTLINK_DIR)/ooc_$${half}_$(1).rc 2>/dev/null)" != 0 ] || \
     [ "$$(echo "$$lines" | grep -c PASS)" != 2 ]; then ok=0; fi; \
done; \
[ $$ok = 1 ]
endef

hostlink-ooc: $(HOSTLINK_OOC_DEPS)
	@echo "hostlink-ooc: nextpnr-ecp5 out of context, both halves side by side, seed $(HOSTLINK_SEED)"
	@( $(call hostlink_pnr,hl_rx,$(HOSTLINK_SEED)) ) & ( $(call hostlink_pnr,hl_tx,$(HOSTLINK_SEED)) ) & wait
	@if $(call hostlink_judge,$(HOSTLINK_SEED)); then \
	  echo "hostlink-ooc: seed $(HOSTLINK_SEED) meets every clock"; \
	else \
	  echo "hostlink-ooc: seed $(HOSTLINK_SEED) misses timing or did not finish"; exit 1; \
	fi

# The committed seed must meet every clock, and so must one of the others.
hostlink-ooc-seeds: $(HOSTLINK_OOC_DEPS)
	@echo "hostlink-ooc-seeds: both halves, seeds $(HOSTLINK_SEEDS), six runs side by side"
	@$(foreach seed,$(HOSTLINK_SEEDS),( $(call hostlink_pnr,hl_rx,$(seed)) ) & ( $(call hostlink_pnr,hl_tx,$(seed)) ) &) wait
	@passed=0; committed=0; \
	for seed in $(HOSTLINK_SEEDS); do \
	  if $(call hostlink_judge,$$seed); then \
	    passed=$$((passed + 1)); \
	    [ $$seed = $(HOSTLINK_SEED) ] && committed=1; \
	  fi; \
	done; \
	echo "hostlink-ooc-seeds: $$passed of 3 seeds meet every clock"; \
	if [ $$committed = 0 ]; then echo "hostlink-ooc-seeds: committed seed $(HOSTLINK_SEED) misses timing"; exit 1; fi; \
	[ $$passed -ge 2 ]
