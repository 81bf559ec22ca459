# Port unit: RGMII MAC, parser and frame builders (one hv_port instance)

PORT_DIR  := $(BUILD)/port
PORT_SRC  := $(sort $(wildcard rtl/port/*.v)) rtl/include/hv_defs.vh
PORT_SEED ?= 1

.PHONY: port-lint port-synth port-ooc port-ooc-seeds port-modules

port-lint: $(PORT_DIR)/lint.ok

$(PORT_DIR)/lint.ok: $(call hv_stamp,port_src,$(PORT_SRC))
	@mkdir -p $(PORT_DIR)
	@echo "port-lint: verilator -Wall on rtl/port"
	verilator --lint-only -Wall -Irtl/include --top-module hv_port $(filter %.v,$(PORT_SRC))
	@touch $@

port-synth: $(PORT_DIR)/hv_port.json

$(PORT_DIR)/hv_port.json: $(call hv_stamp,port_src,$(PORT_SRC)) mk/port.mk
	@mkdir -p $(PORT_DIR)
	@echo "port-synth: yosys synth_ecp5, log in $(PORT_DIR)/synth.log"
	yosys -q -l $(PORT_DIR)/synth.log -p "read_verilog -Irtl/include $(filter %.v,$(PORT_SRC)); \
	  synth_ecp5 -top hv_port -json $@; tee -o $(PORT_DIR)/synth_stat.txt stat"
	@grep -E "LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D" $(PORT_DIR)/synth_stat.txt | tail -6
	@! grep -q MULT18X18D $(PORT_DIR)/synth_stat.txt || (echo "port-synth: multiplier found"; exit 1)

# Out-of-context timing targets leave a third of margin on each clock:
# rx_clk and gtx_clk run at 125 MHz, core_clk at 93.75 MHz. The clocks are
# set from a pre-pack script because an LPF would make nextpnr treat every
# top-level port as a package pin.
$(PORT_DIR)/ooc_clocks.py: mk/port.mk
	@mkdir -p $(PORT_DIR)
	@printf '%s\n' \
	  'ctx.addClock("rx_clk", 166.0)' \
	  'ctx.addClock("gtx_clk", 166.0)' \
	  'ctx.addClock("core_clk", 125.0)' > $@

port-ooc: $(PORT_DIR)/hv_port.json $(PORT_DIR)/ooc_clocks.py
	@echo "port-ooc: nextpnr-ecp5 out of context, seed $(PORT_SEED)"
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --ignore-rel-clk \
	  --placer static --seed $(PORT_SEED) \
	  --json $(PORT_DIR)/hv_port.json --pre-pack $(PORT_DIR)/ooc_clocks.py \
	  --report $(PORT_DIR)/ooc_report_$(PORT_SEED).json \
	  --write $(PORT_DIR)/hv_port_routed_$(PORT_SEED).json \
	  -l $(PORT_DIR)/ooc_$(PORT_SEED).log
	@grep -E "Max frequency for clock|ERROR" $(PORT_DIR)/ooc_$(PORT_SEED).log | tail -6

# The committed seed must meet every clock, and so must one of the other two.
# nextpnr runs on one core, so the three seeds run side by side.
PORT_SEEDS := 1 2 3

port-ooc-seeds: $(PORT_DIR)/hv_port.json $(PORT_DIR)/ooc_clocks.py
	@echo "port-ooc-seeds: nextpnr-ecp5 out of context, seeds $(PORT_SEEDS) side by side"
	@for seed in $(PORT_SEEDS); do \
	  ( nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --ignore-rel-clk \
	      --placer static --seed $$seed \
	      --json $(PORT_DIR)/hv_port.json --pre-pack $(PORT_DIR)/ooc_clocks.py \
	      --report $(PORT_DIR)/ooc_report_$$seed.json \
	      --write $(PORT_DIR)/hv_port_routed_$$seed.json \
	      -l $(PORT_DIR)/ooc_$$seed.log > /dev/null 2>&1; \
	    echo $$? > $(PORT_DIR)/ooc_$$seed.rc ) & \
	done; wait
	@passed=0; \
	for seed in $(PORT_SEEDS); do \
	  grep -E "Max frequency for clock" $(PORT_DIR)/ooc_$$seed.log | tail -3 | sed "s/^/seed $$seed: /"; \
	  if [ "$$(cat $(PORT_DIR)/ooc_$$seed.rc)" = 0 ] && \
	     [ "$$(grep -E 'Max frequency for clock' $(PORT_DIR)/ooc_$$seed.log | tail -3 | grep -c PASS)" = 3 ]; then \
	    passed=$$((passed + 1)); \
	  elif [ $$seed = $(PORT_SEED) ]; then \
	    echo "port-ooc-seeds: committed seed $(PORT_SEED) misses timing"; exit 1; \
	  fi; \
	done; \
	echo "port-ooc-seeds: $$passed of 3 seeds meet every clock"; \
	[ $$passed -ge 2 ]

# Module split for the run record: LUT4 plus two per CCU2C and six per
# TRELLIS_DPR16X4, from a hierarchical synthesis of the same sources.
port-modules: $(PORT_DIR)/synth_modules.txt

$(PORT_DIR)/synth_modules.txt: $(call hv_stamp,port_src,$(PORT_SRC)) mk/port.mk
	@mkdir -p $(PORT_DIR)
	@echo "port-modules: yosys synth_ecp5 -noflatten, table in $@"
	yosys -q -l $(PORT_DIR)/synth_hier.log -p "read_verilog -Irtl/include $(filter %.v,$(PORT_SRC)); \
	  synth_ecp5 -noflatten -top hv_port; tee -q -o $(PORT_DIR)/synth_hier_stat.txt stat"
	awk 'function dec(b,  v, i) { v = 0; for (i = 1; i <= length(b); i++) v = 2 * v + substr(b, i, 1); return v } \
	  /^=== / { name = $$2; if ($$3 != "===") name = name " " $$3; sub(/^\$$paramod(\$$[0-9a-f]+)?\\/, "", name); \
	    if (split(name, part, "\\") == 2) { split(part[2], kv, "'"'"'"); sub(/=.*/, "", part[2]); name = part[1] " " part[2] "=" dec(kv[2]) } next } \
	  name != "" && $$2 ~ /^(LUT4|CCU2C|TRELLIS_DPR16X4|TRELLIS_FF|DP16KD)$$/ { n[name, $$2] = $$1; if (!(name in seen)) { seen[name] = 1; order[++count] = name } } \
	  END { if (count == 0) { print "port-modules: no module statistics found" > "/dev/stderr"; exit 1 } \
	    for (k = 1; k <= count; k++) { m = order[k]; lut = n[m, "LUT4"] + 2 * n[m, "CCU2C"] + 6 * n[m, "TRELLIS_DPR16X4"]; \
	      printf "%-32s LUT4 %5d CCU2C %4d DPR %3d ~LUTeq %5d FF %5d EBR %2d\n", substr(m, 1, 32), n[m, "LUT4"], n[m, "CCU2C"], \
	        n[m, "TRELLIS_DPR16X4"], lut, n[m, "TRELLIS_FF"], n[m, "DP16KD"] } }' \
	  $(PORT_DIR)/synth_hier_stat.txt > $@.tmp
	@mv $@.tmp $@
	@cat $@
