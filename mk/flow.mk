# Whole-design flow: synthesis, pack check, place and route, bitstream

FLOW_DIR   := $(BUILD)/flow
DEVICE     := --85k --package CABGA381 --speed 8
LPF        := constraints/havelock.lpf
RTL_SOURCES = $(sort $(shell find rtl -name '*.v' 2>/dev/null))
SEED      ?= 1

FLOW_SYNTH_STAMP = $(call hv_stamp,flow-synth,$(RTL_SOURCES) $(wildcard rtl/include/*.vh) flow/synth.ys mk/flow.mk)

.PHONY: synth pack-check pnr pnr-checks full-flow bitstream flow-check-test flow-check-port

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

# Place and route
# nextpnr exits 1 after a missed clock or a hold violation but still writes
# its outputs, so the netlist, report and log are kept and the exit status
# is judged afterwards. With FLOORPLAN=1 the pre-place hook binds every unit
# to its floorplan region and refuses regions too small for their cells; it is
# off by default because the static placer's legaliser did not finish with it.
# The post-route hook dumps the routed timing graph.
FLOORPLAN ?= 0
FLOORPLAN_HOOK = $(if $(filter 1,$(FLOORPLAN)),--pre-place scripts/floorplan.py)
FLOW_HOOK_STAMP = $(call hv_stamp,flow-hook,scripts/crossings.py scripts/floorplan.py)
FLOW_CHECKS_STAMP = $(call hv_stamp,flow-checks,scripts/crossings.py scripts/flow_report.py scripts/placement_png.py)
FLOW_SEED := 1
# router1 left 278,000 of 376,000 arcs unrouted after 40 minutes on the whole
# design, while router2 brings the overuse down in every iteration
PNR_THREADS ?= 2

pnr: $(FLOW_DIR)/seed$(SEED)/routed.json
	python3 scripts/flow_report.py pnr $(FLOW_DIR)/seed$(SEED)/report.json $(FLOW_DIR)/seed$(SEED)/pnr.log \
	  $(FLOW_DIR)/seed$(SEED)/pnr.rc

$(FLOW_DIR)/seed%/routed.json: $(FLOW_DIR)/havelock.json $(call hv_stamp,flow-lpf,$(LPF)) $(FLOW_HOOK_STAMP)
	@mkdir -p $(dir $@)
	@echo "flow: place and route, seed $*"
	rm -f $@.tmp $(dir $@)timing_graph.json $(dir $@)floorplan.txt
	HV_TIMING_GRAPH=$(dir $@)timing_graph.json HV_FLOORPLAN_REPORT=$(dir $@)floorplan.txt \
	  nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --seed $* \
	  --placer static --router router2 --threads $(PNR_THREADS) --ignore-rel-clk \
	  $(FLOORPLAN_HOOK) --post-route scripts/crossings.py \
	  --report $(dir $@)report.json --detailed-timing-report --sdf $(dir $@)routed.sdf \
	  --write $@.tmp --textcfg $(dir $@)havelock.config -l $(dir $@)pnr.log > /dev/null; \
	  echo $$? > $(dir $@)pnr.rc
	@echo "flow: seed $* nextpnr exit status $$(cat $(dir $@)pnr.rc)"
	@test "$(FLOORPLAN)" != 1 || test -s $(dir $@)floorplan.txt || \
	  { echo "flow: seed $* floorplan script did not run, see $(dir $@)pnr.log"; exit 1; }
	@test "$(FLOORPLAN)" != 1 || ! grep '^FAIL' $(dir $@)floorplan.txt || \
	  { echo "flow: seed $* floorplan regions too small"; exit 1; }
	@test -s $@.tmp || { echo "flow: seed $* wrote no routed netlist, see $(dir $@)pnr.log"; exit 1; }
	mv $@.tmp $@

# Checks of one routed seed
# Every check writes its exit status into verdict.txt and the rule itself
# passes, so that make full can draw the table for all four seeds.
$(FLOW_DIR)/seed%/verdict.txt: $(FLOW_DIR)/seed%/routed.json $(FLOW_CHECKS_STAMP)
	@echo "flow: checking seed $*"
	@set -o pipefail; dir=$(dir $@); \
	python3 scripts/flow_report.py pnr $${dir}report.json $${dir}pnr.log $${dir}pnr.rc | tee $${dir}timing.txt; \
	  echo "timing $$?" > $@.tmp; \
	python3 scripts/crossings.py crossings $${dir}timing_graph.json $${dir}routed.sdf $${dir}report.json \
	  $${dir}crossings.txt | tee $${dir}crossings.log; echo "crossings $$?" >> $@.tmp; \
	python3 scripts/crossings.py hold $${dir}timing_graph.json $${dir}routed.sdf $${dir}report.json \
	  $${dir}hold.txt | tee $${dir}hold.log; echo "hold $$?" >> $@.tmp; \
	python3 scripts/placement_png.py $< $${dir}placement.png; echo "placement $$?" >> $@.tmp
	@mv $@.tmp $@
	@sed 's/^/flow: seed $* /' $@

pnr-checks: $(FLOW_DIR)/seed$(SEED)/verdict.txt
	@! grep -v ' 0$$' $< || { echo "pnr-checks: seed $(SEED) fails"; exit 1; }

# Every full-size result from committed files
# nextpnr uses one core, so the seeds run side by side, FULL_JOBS at a time.
FULL_SEEDS := 1 2 3 4
FULL_JOBS ?= 4

full-flow:
	@echo "full-flow: synthesis, then seeds $(FULL_SEEDS) side by side"
	$(MAKE) synth
	-$(MAKE) -k -j$(FULL_JOBS) $(foreach seed,$(FULL_SEEDS),$(FLOW_DIR)/seed$(seed)/verdict.txt)
	python3 scripts/flow_report.py summary $(FLOW_DIR) $(FLOW_SEED) $(FULL_SEEDS)

# The bitstream is only written from a seed that met timing
bitstream: $(FLOW_DIR)/seed$(SEED)/havelock.bit
$(FLOW_DIR)/seed%/havelock.bit: $(FLOW_DIR)/seed%/routed.json
	python3 scripts/flow_report.py pnr $(dir $@)report.json $(dir $@)pnr.log $(dir $@)pnr.rc > /dev/null
	ecppack --compress $(dir $@)havelock.config $@

# Crossing and hold checks on a small top
# The clean build must pass both checks. The planted build has one
# unsynchronized input and a capture clock delayed through a LUT, so the
# crossing check must name exactly one unclassified path and the hold
# check must fail.
CHECK_DIR := $(BUILD)/flow/cdc_check
CHECK_TOP := tests/cases/cdc_check_top
CHECK_SRC_STAMP = $(call hv_stamp,flow-check-src,$(CHECK_TOP).v $(CHECK_TOP).lpf)

.SECONDARY: $(CHECK_DIR)/clean_synth.json $(CHECK_DIR)/planted_synth.json

$(CHECK_DIR)/%_synth.json: $(CHECK_SRC_STAMP) mk/flow.mk
	@mkdir -p $(dir $@)
	@echo "flow-check: synthesizing the $* build"
	yosys -q -l $(CHECK_DIR)/$*_synth.log -p "read_verilog $(CHECK_TOP).v; \
	  chparam -set UNSYNCED $(if $(filter planted,$*),1,0) -set LATE_CLOCK $(if $(filter planted,$*),1,0) cdc_check_top; \
	  synth_ecp5 -top cdc_check_top -json $@"

$(CHECK_DIR)/%/routed.json: $(CHECK_DIR)/%_synth.json $(CHECK_SRC_STAMP) $(FLOW_HOOK_STAMP)
	@mkdir -p $(dir $@)
	@echo "flow-check: place and route, $* build"
	HV_TIMING_GRAPH=$(dir $@)timing_graph.json nextpnr-ecp5 $(DEVICE) --json $< --lpf $(CHECK_TOP).lpf --seed 1 \
	  --placer static --ignore-rel-clk --post-route scripts/crossings.py --report $(dir $@)report.json \
	  --sdf $(dir $@)routed.sdf --write $@.tmp -l $(dir $@)pnr.log > /dev/null; echo $$? > $(dir $@)pnr.rc
	@test -s $@.tmp || { echo "flow-check: $* build wrote no routed netlist"; exit 1; }
	mv $@.tmp $@

flow-check-test: $(CHECK_DIR)/clean/routed.json $(CHECK_DIR)/planted/routed.json
	@passed=0; failed=0; \
	result() { if [ "$$1" = "$$2" ]; then echo "flow-check: pass $$3"; passed=$$((passed + 1)); \
	  else echo "flow-check: FAIL $$3"; failed=$$((failed + 1)); fi; }; \
	for build in clean planted; do \
	  dir=$(CHECK_DIR)/$$build; \
	  echo "flow-check: crossing check on the $$build build"; \
	  python3 scripts/crossings.py crossings $$dir/timing_graph.json $$dir/routed.sdf $$dir/report.json \
	    $$dir/crossings.txt; crossing=$$?; \
	  echo "flow-check: hold check on the $$build build"; \
	  python3 scripts/crossings.py hold $$dir/timing_graph.json $$dir/routed.sdf $$dir/report.json $$dir/hold.txt; \
	  holding=$$?; \
	  unclassified=$$(grep -c ' unclassified ' $$dir/crossings.txt); \
	  if [ $$build = clean ]; then \
	    result $$crossing 0 "clean build passes the crossing check"; \
	    result $$unclassified 0 "clean build has no unclassified crossing"; \
	    result $$holding 0 "clean build passes the hold check"; \
	  else \
	    result $$crossing 1 "planted build fails the crossing check"; \
	    result $$unclassified 1 "planted build has exactly one unclassified crossing"; \
	    result "$$(grep ' unclassified ' $$dir/crossings.txt | grep -c 'flag_out.*M ')" 1 \
	      "the unclassified crossing ends at flag_out"; \
	    result $$holding 1 "planted build fails the hold check"; \
	    result "$$(grep -c 'Hold/min time violations' $$dir/pnr.log)" 1 "nextpnr also reports the hold violations"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed = 0 ]

# The port unit out of context, a multi-clock case from the real RTL
# The port rules are read after this file, so their folder is named here.
CHECK_PORT_DIR := $(BUILD)/flow/port_check
CHECK_PORT_UNIT := $(BUILD)/port

flow-check-port: $(CHECK_PORT_UNIT)/hv_port.json $(CHECK_PORT_UNIT)/ooc_clocks.py $(FLOW_HOOK_STAMP)
	@mkdir -p $(CHECK_PORT_DIR)
	@echo "flow-check-port: nextpnr-ecp5 out of context on hv_port, seed 1"
	HV_TIMING_GRAPH=$(CHECK_PORT_DIR)/timing_graph.json nextpnr-ecp5 $(DEVICE) --out-of-context --ignore-rel-clk \
	  --placer static --seed 1 --json $(CHECK_PORT_UNIT)/hv_port.json --pre-pack $(CHECK_PORT_UNIT)/ooc_clocks.py \
	  --post-route scripts/crossings.py --report $(CHECK_PORT_DIR)/report.json --sdf $(CHECK_PORT_DIR)/routed.sdf \
	  -l $(CHECK_PORT_DIR)/pnr.log > /dev/null; echo $$? > $(CHECK_PORT_DIR)/pnr.rc
	python3 scripts/crossings.py crossings $(CHECK_PORT_DIR)/timing_graph.json $(CHECK_PORT_DIR)/routed.sdf \
	  $(CHECK_PORT_DIR)/report.json $(CHECK_PORT_DIR)/crossings.txt
	python3 scripts/crossings.py hold $(CHECK_PORT_DIR)/timing_graph.json $(CHECK_PORT_DIR)/routed.sdf \
	  $(CHECK_PORT_DIR)/report.json $(CHECK_PORT_DIR)/hold.txt
