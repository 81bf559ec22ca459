# Core units: RPC lookup, timer wheel, schedulers

CORE_PNR := nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
  --freq 125 --placer static --seed 1

LOOKUP_SRC := $(sort $(wildcard rtl/lookup/*.v))
TIMER_SRC  := rtl/timer/hv_timer_wheel.v
SCHED_SRC  := rtl/sched/hv_sched.v

.PHONY: lookup-lint lookup-ooc timer-lint timer-ooc sched-lint sched-ooc

# Lint, once per parameter setting
lookup-lint: $(BUILD)/lookup/lint.ok
$(BUILD)/lookup/lint.ok: $(call hv_stamp,lookup_src,$(LOOKUP_SRC))
	@mkdir -p $(@D)
	@echo "lookup-lint: inbound (done table)"
	verilator --lint-only -Wall -Irtl/include --top-module hv_lookup -GDONE_TABLE=1 $(LOOKUP_SRC)
	@echo "lookup-lint: outbound"
	verilator --lint-only -Wall -Irtl/include --top-module hv_lookup -GDONE_TABLE=0 $(LOOKUP_SRC)
	@touch $@

timer-lint: $(BUILD)/timer/lint.ok
$(BUILD)/timer/lint.ok: $(call hv_stamp,timer_src,$(TIMER_SRC))
	@mkdir -p $(@D)
	@echo "timer-lint: wheel"
	verilator --lint-only -Wall --top-module hv_timer_wheel $(TIMER_SRC)
	@touch $@

sched-lint: $(BUILD)/sched/lint.ok
$(BUILD)/sched/lint.ok: $(call hv_stamp,sched_src,$(SCHED_SRC))
	@mkdir -p $(@D)
	@echo "sched-lint: transmit mode"
	verilator --lint-only -Wall --top-module hv_sched -GSERVE_REMOVES=0 $(SCHED_SRC)
	@echo "sched-lint: grant mode"
	verilator --lint-only -Wall --top-module hv_sched -GSERVE_REMOVES=1 $(SCHED_SRC)
	@touch $@

# Out-of-context synthesis and place and route at 125 MHz
lookup-ooc: $(BUILD)/lookup/inbound.route $(BUILD)/lookup/outbound.route

$(BUILD)/lookup/inbound.json: $(call hv_stamp,lookup_src,$(LOOKUP_SRC))
	@mkdir -p $(@D)
	@echo "lookup-ooc: synthesis, inbound"
	yosys -q -l $(BUILD)/lookup/inbound.synth.log -p "read_verilog -Irtl/include $(LOOKUP_SRC); \
	  chparam -set DONE_TABLE 1 hv_lookup; synth_ecp5 -top hv_lookup -abc9 -json $@; tee -o $(BUILD)/lookup/inbound.stat stat"

$(BUILD)/lookup/outbound.json: $(call hv_stamp,lookup_src,$(LOOKUP_SRC))
	@mkdir -p $(@D)
	@echo "lookup-ooc: synthesis, outbound"
	yosys -q -l $(BUILD)/lookup/outbound.synth.log -p "read_verilog -Irtl/include $(LOOKUP_SRC); \
	  chparam -set DONE_TABLE 0 hv_lookup; synth_ecp5 -top hv_lookup -abc9 -json $@; tee -o $(BUILD)/lookup/outbound.stat stat"

# The lookup keeps its routed designs for the placement picture. nextpnr
# fails the route when 125 MHz is not met.
LOOKUP_PNR := nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 125 --placer static

$(BUILD)/lookup/inbound.route $(BUILD)/lookup/outbound.route: $(BUILD)/lookup/%.route: $(BUILD)/lookup/%.json
	@echo "lookup-ooc: place and route at 125 MHz, $*, seed 1"
	$(LOOKUP_PNR) --seed 1 --json $< --report $(BUILD)/lookup/$*.report.json \
	  --write $(BUILD)/lookup/$*.routed.json -l $(BUILD)/lookup/$*.pnr.log
	@grep -E "TRELLIS_COMB:|TRELLIS_FF:|DP16KD:|Max frequency" $(BUILD)/lookup/$*.pnr.log
	@touch $@

# Seeds side by side. Seed 1 and one other seed must meet 125 MHz for each
# instance, and a log without a frequency line fails.
LOOKUP_SEEDS := 1 2 3 4

.PHONY: lookup-ooc-seeds lookup-png
lookup-ooc-seeds: $(BUILD)/lookup/inbound.json $(BUILD)/lookup/outbound.json
	@echo "lookup-ooc-seeds: seeds $(LOOKUP_SEEDS), both instances side by side"
	@rm -f $(BUILD)/lookup/*.seed*.log
	@for unit in inbound outbound; do for seed in $(LOOKUP_SEEDS); do \
	  $(LOOKUP_PNR) --seed $$seed --json $(BUILD)/lookup/$$unit.json \
	    -l $(BUILD)/lookup/$$unit.seed$$seed.log > /dev/null 2>&1 & \
	done; done; wait
	@status=0; for unit in inbound outbound; do others=0; for seed in $(LOOKUP_SEEDS); do \
	  line=$$(grep "Max frequency for clock 'clk'" $(BUILD)/lookup/$$unit.seed$$seed.log | tail -1); \
	  if [ -z "$$line" ]; then echo "$$unit seed $$seed: no frequency line"; status=1; continue; fi; \
	  echo "$$unit seed $$seed: $${line##*: }"; \
	  case "$$line" in *PASS*) [ $$seed = 1 ] || others=1;; *) [ $$seed != 1 ] || status=1;; esac; \
	done; [ $$others = 1 ] || status=1; done; \
	if [ $$status = 0 ]; then echo "lookup-ooc-seeds: pass"; else echo "lookup-ooc-seeds: FAIL"; fi; exit $$status

lookup-png: $(BUILD)/lookup/inbound.route $(BUILD)/lookup/outbound.route
	python3 scripts/placement_png.py $(BUILD)/lookup/inbound.routed.json $(BUILD)/lookup/inbound.png
	python3 scripts/placement_png.py $(BUILD)/lookup/outbound.routed.json $(BUILD)/lookup/outbound.png

$(BUILD)/timer/wheel.json: $(call hv_stamp,timer_src,$(TIMER_SRC))
	@mkdir -p $(@D)
	@echo "timer-ooc: synthesis"
	yosys -q -l $(BUILD)/timer/wheel.synth.log -p "read_verilog $(TIMER_SRC); \
	  synth_ecp5 -top hv_timer_wheel -json $@; tee -o $(BUILD)/timer/wheel.stat stat"

# Seeds side by side, and every seed must meet 125 MHz. A log without a
# frequency line fails.
TIMER_SEEDS := 1 2
TIMER_PNR   := nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 125 --placer static

.PHONY: timer-catchup
timer-ooc: $(BUILD)/timer/wheel.route

$(BUILD)/timer/wheel.route: $(BUILD)/timer/wheel.json
	@echo "timer-ooc: place and route at 125 MHz, seeds $(TIMER_SEEDS) side by side"
	@rm -f $@ $(BUILD)/timer/wheel.seed*.log
	@for seed in $(TIMER_SEEDS); do \
	  $(TIMER_PNR) --seed $$seed --json $< --report $(BUILD)/timer/wheel.seed$$seed.json \
	    -l $(BUILD)/timer/wheel.seed$$seed.log > /dev/null 2>&1 & \
	done; wait
	@status=0; for seed in $(TIMER_SEEDS); do \
	  log=$(BUILD)/timer/wheel.seed$$seed.log; \
	  line=$$(grep "Max frequency for clock 'clk'" $$log | tail -1); \
	  if [ -z "$$line" ]; then echo "seed $$seed: no frequency line"; status=1; continue; fi; \
	  echo "seed $$seed: $${line##*: }"; \
	  case "$$line" in *PASS*) ;; *) status=1;; esac; \
	done; grep -E "TRELLIS_COMB:|TRELLIS_FF:|DP16KD:" $(BUILD)/timer/wheel.seed1.log | tail -3; \
	if [ $$status = 0 ]; then echo "timer-ooc: pass"; else echo "timer-ooc: FAIL"; fi; exit $$status
	@touch $@

# All 2,048 slots due in one tick: the walk must catch up within 23 ticks
timer-catchup: $(CMODEL_RTL_DIR)/wheel/Vwheel
	@echo "timer-catchup: 2,048 live, all due in one tick, timeout 40"
	@mkdir -p $(BUILD)/timer
	@status=0; $(CMODEL_RTL_DIR)/wheel/Vwheel --load 2048 --timeout 40 --ticks 3000 --all-due 1 --lag-limit 23 \
	  > $(BUILD)/timer/catchup.txt 2>&1 || status=1; cat $(BUILD)/timer/catchup.txt; exit $$status

sched-ooc: $(BUILD)/sched/grant.route $(BUILD)/sched/transmit.route

$(BUILD)/sched/grant.json: $(call hv_stamp,sched_src,$(SCHED_SRC))
	@mkdir -p $(@D)
	@echo "sched-ooc: synthesis, grant mode"
	yosys -q -l $(BUILD)/sched/grant.synth.log -p "read_verilog $(SCHED_SRC); \
	  chparam -set SERVE_REMOVES 1 hv_sched; synth_ecp5 -top hv_sched -json $@; tee -o $(BUILD)/sched/grant.stat stat"

$(BUILD)/sched/transmit.json: $(call hv_stamp,sched_src,$(SCHED_SRC))
	@mkdir -p $(@D)
	@echo "sched-ooc: synthesis, transmit mode"
	yosys -q -l $(BUILD)/sched/transmit.synth.log -p "read_verilog $(SCHED_SRC); \
	  chparam -set SERVE_REMOVES 0 hv_sched; synth_ecp5 -top hv_sched -json $@; tee -o $(BUILD)/sched/transmit.stat stat"

# Place and route fails when 125 MHz is not met
$(BUILD)/%.route: $(BUILD)/%.json
	@echo "$*: place and route at 125 MHz"
	$(CORE_PNR) --json $< --report $(BUILD)/$*.report.json -l $(BUILD)/$*.pnr.log
	@touch $@
