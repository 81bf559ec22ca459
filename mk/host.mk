# Host queue engines, their arbiter and the register block

HOST_DIR  := $(BUILD)/host
HOST_SRC  := $(sort $(wildcard rtl/host/*.v)) rtl/include/hv_defs.vh
HOST_TOPS := hv_regs hv_host
HOST_SEED ?= 1

.PHONY: host-lint host-synth host-ooc

host-lint: $(HOST_DIR)/lint.ok

$(HOST_DIR)/lint.ok: $(call hv_stamp,host_src,$(HOST_SRC))
	@mkdir -p $(HOST_DIR)
	@for top in $(HOST_TOPS); do \
	  echo "host-lint: verilator -Wall, top $$top"; \
	  verilator --lint-only -Wall -Irtl/include --top-module $$top $(filter %.v,$(HOST_SRC)) || exit 1; \
	done
	@touch $@

host-synth: $(foreach top,$(HOST_TOPS),$(HOST_DIR)/$(top).json)

$(HOST_DIR)/%.json: $(call hv_stamp,host_src,$(HOST_SRC)) mk/host.mk
	@mkdir -p $(HOST_DIR)
	@echo "host-synth: yosys synth_ecp5, top $*, log in $(HOST_DIR)/synth_$*.log"
	yosys -q -l $(HOST_DIR)/synth_$*.log -p "read_verilog -Irtl/include $(filter %.v,$(HOST_SRC)); \
	  synth_ecp5 -top $* -json $@.tmp; tee -o $(HOST_DIR)/synth_stat_$*.txt stat"
	@grep -E "LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|PDPW16KD|MULT18X18D" $(HOST_DIR)/synth_stat_$*.txt | tail -7
	@! grep -q MULT18X18D $(HOST_DIR)/synth_stat_$*.txt || (echo "host-synth: multiplier found in $*"; exit 1)
	mv $@.tmp $@

# core_clk runs at 93.75 MHz and is checked at 125 MHz. The clock is set
# from a pre-pack script because an LPF would make every port a package pin.
$(HOST_DIR)/ooc_clock.py: mk/host.mk
	@mkdir -p $(HOST_DIR)
	@printf '%s\n' 'ctx.addClock("core_clk", 125.0)' > $@

# Place and route one top with one seed: top, seed
define host_pnr
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
  --placer static --seed $(2) \
  --json $(HOST_DIR)/$(1).json --pre-pack $(HOST_DIR)/ooc_clock.py \
  --report $(HOST_DIR)/ooc_$(1)_$(2).json \
  --write $(HOST_DIR)/$(1)_routed_$(2).json \
  -l $(HOST_DIR)/ooc_$(1)_$(2).log > /dev/null 2>&1; \
echo $$? > $(HOST_DIR)/ooc_$(1)_$(2).rc
endef

# A top passes only when nextpnr exited cleanly and reported core_clk with PASS.
# Run a second seed with `make host-ooc HOST_SEED=2`.
host-ooc: $(foreach top,$(HOST_TOPS),$(HOST_DIR)/$(top).json) $(HOST_DIR)/ooc_clock.py
	@echo "host-ooc: nextpnr-ecp5 out of context, $(HOST_TOPS) side by side, seed $(HOST_SEED)"
	@$(foreach top,$(HOST_TOPS),( $(call host_pnr,$(top),$(HOST_SEED)) ) &) wait
	@ok=1; \
	for top in $(HOST_TOPS); do \
	  log=$(HOST_DIR)/ooc_$${top}_$(HOST_SEED).log; \
	  line=$$(grep -E "Max frequency for clock" $$log 2>/dev/null | tail -1); \
	  echo "host-ooc: $$top: $${line:-no frequency reported}"; \
	  grep -E "TRELLIS_COMB:|TRELLIS_FF:|DP16KD:|TRELLIS_RAMW:" $$log 2>/dev/null | tail -4 | sed "s/^/host-ooc: $$top: /"; \
	  if [ "$$(cat $(HOST_DIR)/ooc_$${top}_$(HOST_SEED).rc 2>/dev/null)" != 0 ] || \
	     ! echo "$$line" | grep -q PASS; then ok=0; fi; \
	done; \
	if [ $$ok = 1 ]; then echo "host-ooc: seed $(HOST_SEED) meets 125 MHz on every top"; \
	else echo "host-ooc: seed $(HOST_SEED) misses 125 MHz or did not finish"; exit 1; fi
