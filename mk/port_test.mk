# Port unit testbench (tb/port)

PORT_TEST_DIR  ?= $(BUILD)/port_test
PORT_TEST_RTL  ?= rtl/port
PORT_TEST_SEED ?= 1
PORT_TEST_TB   := tb/port/hv_frame_pkg.sv tb/port/tb_port.sv
PORT_TEST_V    := $(sort $(wildcard $(PORT_TEST_RTL)/*.v))
PORT_TEST_SRC  := $(PORT_TEST_TB) tb/port/tb_port_tests.svh $(PORT_TEST_V) rtl/include/hv_defs.vh \
                  mk/port_test.mk
PORT_TEST_STAMP = $(call hv_stamp,port_test_$(subst /,_,$(PORT_TEST_DIR)),$(PORT_TEST_SRC))

# INITIALDLY is off because the receive driver, an initial block, drives the
# pins with non-blocking assignments. ZERODLY is off because the clocks and
# waits use delays computed at run time.
PORT_TEST_FLAGS := --binary --timing -j 8 -Wno-INITIALDLY -Wno-ZERODLY -Irtl/include -Itb/port \
                   --top-module tb_port

.PHONY: port-test port-coverage

$(PORT_TEST_DIR)/obj/tb_port: $(PORT_TEST_STAMP)
	@mkdir -p $(PORT_TEST_DIR)
	@echo "port-test: building tb_port against $(PORT_TEST_RTL), log in $(PORT_TEST_DIR)/build.log"
	@verilator $(PORT_TEST_FLAGS) -Mdir $(PORT_TEST_DIR)/obj $(PORT_TEST_TB) $(PORT_TEST_V) -o tb_port \
	  > $(PORT_TEST_DIR)/build.log 2>&1 || (tail -40 $(PORT_TEST_DIR)/build.log; exit 1)

port-test: $(PORT_TEST_DIR)/obj/tb_port
	python3 tb/port/run_tests.py $< --out $(PORT_TEST_DIR)/run --misses tb/port/known_misses.txt \
	  --seed $(PORT_TEST_SEED)

$(PORT_TEST_DIR)/cov_obj/tb_port: $(PORT_TEST_STAMP)
	@mkdir -p $(PORT_TEST_DIR)
	@echo "port-coverage: building tb_port with line coverage, log in $(PORT_TEST_DIR)/cov_build.log"
	@verilator $(PORT_TEST_FLAGS) --coverage-line -Mdir $(PORT_TEST_DIR)/cov_obj $(PORT_TEST_TB) \
	  $(PORT_TEST_V) -o tb_port > $(PORT_TEST_DIR)/cov_build.log 2>&1 || \
	  (tail -40 $(PORT_TEST_DIR)/cov_build.log; exit 1)

port-coverage: $(PORT_TEST_DIR)/cov_obj/tb_port
	python3 tb/port/run_tests.py $< --out $(PORT_TEST_DIR)/cov_run --misses tb/port/known_misses.txt \
	  --seed $(PORT_TEST_SEED) --coverage $(PORT_TEST_RTL)
