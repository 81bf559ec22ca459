# Whole-design flow: synthesis, pack check, place and route, bitstream

FLOW_DIR   := $(BUILD)/flow
DEVICE     := --85k --package CABGA381 --speed 8
LPF        := constraints/havelock.lpf
RTL_SOURCES = $(sort $(shell find rtl -name '*.v' 2>/dev/null))
SEED      ?= 1

FLOW_SYNTH_STAMP = $(call hv_stamp,flow-synth,$(RTL_SOURCES) $(wildcard rtl/include/*.vh) flow/synth.ys mk/flow.mk)

.PHONY: synth pack-check pnr bitstream

synth: $(FLOW_DIR)/havelock.json
$(FLOW_DIR)/havelock.json: $(FLOW_SYNTH_STAMP)
	@mkdir -p $(FLOW_DIR)
	@echo "flow: synthesizing havelock_top"
	sed -e 's#{SOURCES}#$(RTL_SOURCES)#' -e 's#{OUTPUT}#$@.tmp#' -e 's#{STAT}#$(FLOW_DIR)/synth_stat.txt#' \
	  flow/synth.ys > $(FLOW_DIR)/synth.ys
	@cat $(RTL_SOURCES) rtl/include/*.vh | sha256sum > $(FLOW_DIR)/synth_sources.sha
	yosys -q -l $(FLOW_DIR)/synth.log $(FLOW_DIR)/synth.ys
	@# A source edited during the run leaves a netlist older than its stamp
	@cat $(RTL_SOURCES) rtl/include/*.vh | sha256sum | cmp -s - $(FLOW_DIR)/synth_sources.sha || \
	  { echo "flow: RTL changed during synthesis, run make synth again"; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

pack-check: $(FLOW_DIR)/pack.ok
$(FLOW_DIR)/pack.ok: $(FLOW_DIR)/havelock.json $(call hv_stamp,flow-lpf,$(LPF))
	@echo "flow: packing for LFE5U-85F-8BG381C"
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only --report $(FLOW_DIR)/pack_report.json \
	  -l $(FLOW_DIR)/pack.log -q
	python3 scripts/flow_report.py pack $(FLOW_DIR)/pack_report.json $(FLOW_DIR)/pack.log
	touch $@

pnr: $(FLOW_DIR)/seed$(SEED)/routed.json
$(FLOW_DIR)/seed%/routed.json: $(FLOW_DIR)/havelock.json $(call hv_stamp,flow-lpf,$(LPF))
	@mkdir -p $(dir $@)
	@echo "flow: place and route, seed $*"
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --seed $* --placer static --ignore-rel-clk \
	  --report $(dir $@)report.json --detailed-timing-report --write $@.tmp --textcfg $(dir $@)havelock.config \
	  -l $(dir $@)pnr.log
	mv $@.tmp $@

bitstream: $(FLOW_DIR)/seed$(SEED)/havelock.bit
$(FLOW_DIR)/seed%/havelock.bit: $(FLOW_DIR)/seed%/routed.json
	ecppack --compress $(dir $@)havelock.config $@
