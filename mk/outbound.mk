# Outbound engine: lint, synthesis, out-of-context place and route

OUTBOUND_DIR := $(BUILD)/outbound
OUTBOUND_SRC := rtl/outbound/hv_outbound.v rtl/outbound/hv_outbound_lowest.v rtl/outbound/hv_outbound_copy.v \
                rtl/outbound/hv_outbound_ram.v
OUTBOUND_IN   = $(call hv_stamp,outbound_src,$(OUTBOUND_SRC) rtl/include/hv_defs.vh mk/outbound.mk)

# slot state is 9 columns by 4 banks of DP16KD, and the held packets one more
OUTBOUND_EBR := 37

.PHONY: outbound-lint outbound-synth outbound-ooc

outbound-lint: $(OUTBOUND_DIR)/lint.ok
$(OUTBOUND_DIR)/lint.ok: $(OUTBOUND_IN)
	@mkdir -p $(@D)
	@echo "outbound-lint: verilator -Wall"
	verilator --lint-only -Wall -Irtl/include --top-module hv_outbound $(OUTBOUND_SRC)
	@touch $@

# synth_ecp5 maps with ABC9 in this Yosys, and the defaults are kept
outbound-synth: $(OUTBOUND_DIR)/outbound.json
$(OUTBOUND_DIR)/outbound.json: $(OUTBOUND_IN)
	@mkdir -p $(@D)
	@echo "outbound-synth: synth_ecp5"
	yosys -q -l $(OUTBOUND_DIR)/synth.log -p "read_verilog -Irtl/include $(OUTBOUND_SRC); \
	  synth_ecp5 -top hv_outbound -json $@.tmp; tee -o $(OUTBOUND_DIR)/synth_stat.txt stat"
	@echo "outbound-synth: checking for $(OUTBOUND_EBR) DP16KD"
	@ebr=$$(awk '$$2 == "DP16KD" {print $$1} $$1 == "DP16KD" {print $$2}' $(OUTBOUND_DIR)/synth_stat.txt | tail -1); \
	  if [ "$$ebr" != "$(OUTBOUND_EBR)" ]; then \
	    echo "outbound-synth: found '$$ebr' DP16KD, expected $(OUTBOUND_EBR)"; exit 1; fi
	mv $@.tmp $@

# The clock goes in as SDC, because an LPF out of context leaves every port
# an unconstrained IO. Place and route fails when 125 MHz is not met.
outbound-ooc: $(OUTBOUND_DIR)/ooc.ok
$(OUTBOUND_DIR)/ooc.ok: $(OUTBOUND_DIR)/outbound.json
	@echo "outbound-ooc: place and route out of context at 125 MHz, seed 1"
	printf 'create_clock -period 8.0 -name core_clk [get_ports core_clk]\n' > $(OUTBOUND_DIR)/ooc.sdc
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed 1 \
	  --json $< --sdc $(OUTBOUND_DIR)/ooc.sdc --report $(OUTBOUND_DIR)/ooc_report.json \
	  --detailed-timing-report --write $(OUTBOUND_DIR)/routed.json -l $(OUTBOUND_DIR)/ooc.log
	grep 'Max frequency for clock' $(OUTBOUND_DIR)/ooc.log
	@touch $@
