# I/O ring, clocks and primitive models

IORING_DIR := $(BUILD)/ioring
IORING_RTL := rtl/top/hv_clocks.v rtl/top/hv_io_ring.v
IORING_TOP := flow/ioring/hv_ioring_top.v
IORING_PRIMS := $(sort $(wildcard tb/prims/*.v))
IORING_LINT := verilator --lint-only -Wall --timing --timescale 1ns/1ps -Irtl/include -y tb/prims flow/ioring/lint.vlt

.PHONY: ioring-lint ioring-pnr prims-test

# lint every top and check the pins against the device database
$(IORING_DIR)/lint.ok: $(call hv_stamp,ioring-lint,$(IORING_RTL) $(IORING_TOP) $(IORING_PRIMS) flow/ioring/lint.vlt \
    constraints/havelock.lpf scripts/pinplan.py)
	@mkdir -p $(IORING_DIR)
	@echo "ioring: lint hv_clocks, hv_io_ring, hv_ioring_top"
	$(IORING_LINT) --top-module hv_clocks $(IORING_RTL)
	$(IORING_LINT) --top-module hv_io_ring $(IORING_RTL)
	$(IORING_LINT) --top-module hv_ioring_top $(IORING_RTL) $(IORING_TOP)
	@echo "ioring: ports of hv_ioring_top"
	yosys -q -p "read_verilog -lib +/ecp5/cells_bb.v; read_verilog $(IORING_RTL) $(IORING_TOP); \
	  hierarchy -top hv_ioring_top; proc; write_json $(IORING_DIR)/ports.json"
	python3 scripts/pinplan.py check --lpf constraints/havelock.lpf --netlist $(IORING_DIR)/ports.json \
	  --top hv_ioring_top
	@touch $@

ioring-lint: $(IORING_DIR)/lint.ok

# four seeds side by side, seed 1 packed
$(IORING_DIR)/ioring.bit: $(call hv_stamp,ioring-pnr,$(IORING_RTL) $(IORING_TOP) constraints/havelock.lpf \
    flow/ioring/run_pnr.sh scripts/pinplan.py scripts/placement_png.py)
	OUT=$(IORING_DIR) flow/ioring/run_pnr.sh

ioring-pnr: $(IORING_DIR)/ioring.bit

$(IORING_DIR)/prims.ok: $(call hv_stamp,prims-test,$(IORING_PRIMS) $(wildcard tests/prims/*.v) tests/prims/run_prims.py \
    rtl/top/hv_clocks.v)
	@echo "prims-test: every bench under Icarus and Verilator"
	python3 tests/prims/run_prims.py --models tb/prims --build $(IORING_DIR)/prims
	@touch $@

prims-test: $(IORING_DIR)/prims.ok
