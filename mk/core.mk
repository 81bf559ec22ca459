# Transport core and top level

CORE_DIR   := $(BUILD)/core
CORE_UNITS := $(sort $(wildcard rtl/core/*.v)) $(sort $(wildcard rtl/inbound/*.v)) \
              $(sort $(wildcard rtl/outbound/*.v)) $(sort $(wildcard rtl/lookup/*.v)) \
              $(sort $(wildcard rtl/timer/*.v)) $(sort $(wildcard rtl/sched/*.v)) \
              $(sort $(wildcard rtl/mover/*.v)) $(sort $(wildcard rtl/host/*.v))
TOP_UNITS  := rtl/top/havelock_top.v $(filter-out rtl/top/havelock_top.v,$(sort $(wildcard rtl/top/*.v))) \
              $(CORE_UNITS) $(sort $(wildcard rtl/port/*.v)) $(sort $(wildcard rtl/hostlink/*.v))
TOP_PRIMS  := $(sort $(wildcard tb/prims/*.v))
CORE_LINT  := verilator --lint-only -Wall -Irtl/include
TOP_LINT   := verilator --lint-only -Wall --timing --timescale 1ns/1ps -Irtl/include -y tb/prims rtl/core/top_lint.vlt

# device and the specification's budget (Sizes and margins, Resources)
DEVICE_LUT := 83640
DEVICE_EBR := 208
BUDGET_LUT := 56400
BUDGET_EBR := 176
SYNTH_STAT ?= $(BUILD)/flow/synth_stat.txt

.PHONY: core-lint top-lint top-synth-stat

core-lint: $(CORE_DIR)/core_lint.ok
$(CORE_DIR)/core_lint.ok: $(call hv_stamp,core-lint,$(CORE_UNITS) rtl/include/hv_defs.vh mk/core.mk)
	@mkdir -p $(CORE_DIR)
	@echo "core-lint: hv_core with the core-clock units"
	$(CORE_LINT) --top-module hv_core $(CORE_UNITS)
	@touch $@

top-lint: $(CORE_DIR)/top_lint.ok
$(CORE_DIR)/top_lint.ok: $(call hv_stamp,top-lint,$(TOP_UNITS) $(TOP_PRIMS) rtl/core/top_lint.vlt \
    rtl/include/hv_defs.vh mk/core.mk)
	@mkdir -p $(CORE_DIR)
	@echo "top-lint: havelock_top with the primitive models"
	$(TOP_LINT) --top-module havelock_top $(TOP_UNITS)
	@touch $@

# Cell counts of the whole-design netlist against the budget and the device. The
# pads are counted after packing, by pack-check.
top-synth-stat: $(BUILD)/flow/havelock.json
	@echo "top-synth-stat: cells of havelock_top after synth_ecp5"
	@awk -v dlut=$(DEVICE_LUT) -v debr=$(DEVICE_EBR) -v blut=$(BUDGET_LUT) -v bebr=$(BUDGET_EBR) ' \
	  $$2 == "LUT4" { lut = $$1 } $$2 == "CCU2C" { ccu = $$1 } $$2 == "TRELLIS_DPR16X4" { ram = $$1 } \
	  $$2 == "TRELLIS_FF" { ff = $$1 } $$2 == "DP16KD" { ebr = $$1 } \
	  $$2 == "MULT18X18D" { mult = $$1 } \
	  END { if (lut == "" || ff == "") { print "top-synth-stat: no cell table in the statistics"; exit 1 } \
	    eq = lut + 2 * ccu + 6 * ram; \
	    printf "%-28s %9s %9s %9s\n", "figure", "used", "budget", "device"; \
	    printf "%-28s %9d %9d %9d\n", "LUT4", lut, blut, dlut; \
	    printf "%-28s %9d %9s %9s\n", "CCU2C", ccu, "", ""; \
	    printf "%-28s %9d %9s %9s\n", "TRELLIS_DPR16X4", ram, "", ""; \
	    printf "%-28s %9d %9d %9d\n", "LUT equivalents", eq, blut, dlut; \
	    printf "%-28s %9d %9s %9d\n", "TRELLIS_FF", ff, "", dlut; \
	    printf "%-28s %9d %9d %9d\n", "DP16KD", ebr, bebr, debr; \
	    if (mult > 0) { print "top-synth-stat: FAIL multipliers in the netlist"; exit 1 } \
	    if (ebr > debr) { print "top-synth-stat: FAIL block RAM over the device"; exit 1 } }' \
	  $(SYNTH_STAT)
