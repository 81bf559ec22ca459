# Inbound engine

INBOUND_DIR  := $(BUILD)/inbound
INBOUND_RTL  := $(sort $(wildcard rtl/inbound/*.v))
INBOUND_SEED ?= 1

# largest block RAM count the engine may use (Havelock NIC architecture, Units)
INBOUND_EBR_LIMIT := 36

INBOUND_SRC_STAMP  = $(call hv_stamp,inbound-src,$(INBOUND_RTL) rtl/include/hv_defs.vh)
INBOUND_FLOW_STAMP = $(call hv_stamp,inbound-flow,mk/inbound.mk)

.PHONY: inbound-lint inbound-synth inbound-ooc

inbound-lint: $(INBOUND_DIR)/lint.ok
$(INBOUND_DIR)/lint.ok: $(INBOUND_SRC_STAMP)
	@mkdir -p $(INBOUND_DIR)
	@echo "inbound: lint"
	verilator --lint-only -Wall -Irtl/include --top-module hv_inbound $(INBOUND_RTL)
	touch $@

inbound-synth: $(INBOUND_DIR)/hv_inbound.json
$(INBOUND_DIR)/hv_inbound.json: $(INBOUND_SRC_STAMP) $(INBOUND_FLOW_STAMP)
	@mkdir -p $(INBOUND_DIR)
	@echo "inbound: synthesizing hv_inbound"
	yosys -q -l $(INBOUND_DIR)/synth.log \
	  -p 'read_verilog -Irtl/include $(INBOUND_RTL)' \
	  -p 'synth_ecp5 -top hv_inbound -json $@.tmp' \
	  -p 'tee -q -o $(INBOUND_DIR)/synth_stat.txt stat'
	@echo "inbound: checking cell counts"
	@awk -v limit=$(INBOUND_EBR_LIMIT) ' \
	  $$2 == "DP16KD" { ebr = $$1 } \
	  $$2 ~ /^(MULT18X18D|ALU54B)$$/ && $$1 > 0 { mult = 1 } \
	  END { \
	    if (ebr == "") { print "inbound: FAIL no DP16KD line in the statistics"; exit 1 } \
	    if (ebr > limit) { print "inbound: FAIL " ebr " DP16KD against a limit of " limit; exit 1 } \
	    if (mult) { print "inbound: FAIL multiplier cells in the netlist"; exit 1 } \
	    print "inbound: " ebr " DP16KD, limit " limit }' $(INBOUND_DIR)/synth_stat.txt
	mv $@.tmp $@

# Time the engine alone at 125 MHz, a third above core_clk.
inbound-ooc: $(INBOUND_DIR)/ooc/report.json
$(INBOUND_DIR)/ooc/report.json: $(INBOUND_DIR)/hv_inbound.json
	@mkdir -p $(dir $@)
	@echo "inbound: out-of-context place and route, seed $(INBOUND_SEED)"
	printf 'create_clock -period 8.0 -name core_clk [get_ports core_clk]\n' > $(dir $@)core_clk.sdc
	printf 'core_clk 125\n' > $(dir $@)targets.txt
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json $< \
	  --sdc $(dir $@)core_clk.sdc --placer static --seed $(INBOUND_SEED) \
	  --report $@.tmp --write $(dir $@)routed.json -l $(dir $@)pnr.log -q
	python3 scripts/flow_report.py timing $@.tmp $(dir $@)targets.txt
	mv $@.tmp $@
