# Inbound engine unit testbench

INBOUND_TEST_DIR  := $(BUILD)/inbound_test
INBOUND_TEST_RTL  := $(sort $(wildcard rtl/inbound/*.v))
INBOUND_TEST_CPP  := $(addprefix tb/inbound/,main.cpp tests.cpp bench.cpp traffic.cpp reference.cpp)
INBOUND_TEST_HDR  := $(addprefix tb/inbound/,bits.hpp reference.hpp bench.hpp traffic.hpp tests.hpp)
INBOUND_TEST_JOBS ?= 6
INBOUND_TEST_VERILATOR := verilator --cc --exe --build -O2 -j 8 -Wno-fatal -Irtl/include --top-module hv_inbound \
                          -CFLAGS "-std=c++17 -O2 -Wall -I$(CURDIR)/tb/inbound"

INBOUND_TEST_STAMP   = $(call hv_stamp,inbound-test,$(INBOUND_TEST_RTL) rtl/include/hv_defs.vh \
                       $(INBOUND_TEST_CPP) $(INBOUND_TEST_HDR) mk/inbound_test.mk)
INBOUND_XCHECK_STAMP = $(call hv_stamp,inbound-xcheck,$(INBOUND_TEST_RTL) rtl/include/hv_defs.vh \
                       tb/inbound/xcheck.v mk/inbound_test.mk)

.PHONY: inbound-test inbound-coverage inbound-test-fault

# Verilator bench
$(INBOUND_TEST_DIR)/inbound_tests: $(INBOUND_TEST_STAMP)
	@mkdir -p $(INBOUND_TEST_DIR)
	@echo "inbound-test: verilating hv_inbound with the bench, log in $(INBOUND_TEST_DIR)/build.log"
	$(INBOUND_TEST_VERILATOR) -Mdir $(INBOUND_TEST_DIR)/obj -o ../inbound_tests \
	  $(INBOUND_TEST_RTL) $(abspath $(INBOUND_TEST_CPP)) > $(INBOUND_TEST_DIR)/build.log 2>&1 || \
	  { tail -30 $(INBOUND_TEST_DIR)/build.log; rm -f $@; exit 1; }

# Four-state check under Icarus. A build that fails is recorded as a failed check.
$(INBOUND_TEST_DIR)/xcheck.txt: $(INBOUND_XCHECK_STAMP)
	@mkdir -p $(INBOUND_TEST_DIR)
	@echo "inbound-test: four-state check of the outputs after reset under Icarus"
	@if iverilog -g2005 -Irtl/include -o $(INBOUND_TEST_DIR)/xcheck.vvp -s xcheck tb/inbound/xcheck.v \
	    $(INBOUND_TEST_RTL) > $(INBOUND_TEST_DIR)/xcheck_build.log 2>&1; then \
	  vvp -n $(INBOUND_TEST_DIR)/xcheck.vvp | tee $(INBOUND_TEST_DIR)/xcheck.log; \
	else \
	  cat $(INBOUND_TEST_DIR)/xcheck_build.log; echo "inbound-test: Icarus cannot build the engine"; \
	  : > $(INBOUND_TEST_DIR)/xcheck.log; \
	fi
	@grep -E '^xcheck_after_reset (PASS|FAIL)$$' $(INBOUND_TEST_DIR)/xcheck.log > $@.tmp || \
	  echo "xcheck_after_reset FAIL" > $@.tmp
	@mv $@.tmp $@

inbound-test: $(INBOUND_TEST_DIR)/inbound_tests $(INBOUND_TEST_DIR)/xcheck.txt tb/inbound/known_misses.txt
	@echo "inbound-test: every test, misses listed in tb/inbound/known_misses.txt"
	$(INBOUND_TEST_DIR)/inbound_tests --jobs $(INBOUND_TEST_JOBS) --known tb/inbound/known_misses.txt \
	  --import $(INBOUND_TEST_DIR)/xcheck.txt | tee $(INBOUND_TEST_DIR)/results.txt; exit $${PIPESTATUS[0]}

# Line coverage of rtl/inbound over every test
$(INBOUND_TEST_DIR)/coverage/inbound_tests: $(INBOUND_TEST_STAMP)
	@mkdir -p $(INBOUND_TEST_DIR)/coverage
	@echo "inbound-coverage: verilating with --coverage-line, log in $(INBOUND_TEST_DIR)/coverage/build.log"
	$(INBOUND_TEST_VERILATOR) --coverage-line -Mdir $(INBOUND_TEST_DIR)/coverage/obj -o ../inbound_tests \
	  $(INBOUND_TEST_RTL) $(abspath $(INBOUND_TEST_CPP)) > $(INBOUND_TEST_DIR)/coverage/build.log 2>&1 || \
	  { tail -30 $(INBOUND_TEST_DIR)/coverage/build.log; rm -f $@; exit 1; }

inbound-coverage: $(INBOUND_TEST_DIR)/coverage/inbound_tests tb/inbound/known_misses.txt
	@rm -rf $(INBOUND_TEST_DIR)/coverage/data $(INBOUND_TEST_DIR)/coverage/annotated
	@mkdir -p $(INBOUND_TEST_DIR)/coverage/data
	@echo "inbound-coverage: running every test with line coverage"
	$(INBOUND_TEST_DIR)/coverage/inbound_tests --jobs $(INBOUND_TEST_JOBS) --known tb/inbound/known_misses.txt \
	  --coverage $(INBOUND_TEST_DIR)/coverage/data > $(INBOUND_TEST_DIR)/coverage/results.txt; \
	  status=$$?; tail -1 $(INBOUND_TEST_DIR)/coverage/results.txt; [ $$status -eq 0 ]
	@ls $(INBOUND_TEST_DIR)/coverage/data/*.dat > /dev/null
	verilator_coverage --write-info $(INBOUND_TEST_DIR)/coverage/inbound.info \
	  --annotate $(INBOUND_TEST_DIR)/coverage/annotated $(INBOUND_TEST_DIR)/coverage/data/*.dat
	python3 tb/inbound/coverage.py $(INBOUND_TEST_DIR)/coverage/inbound.info rtl/inbound \
	  | tee $(INBOUND_TEST_DIR)/coverage/summary.txt; exit $${PIPESTATUS[0]}

# The bench must fail on a private copy of the engine with a planted fault:
# a completion for every DATA event that finds the message done, and event
# kinds taken from the record without the valid bit.
INBOUND_FAULT_DIR := $(INBOUND_TEST_DIR)/faulty

inbound-test-fault: tb/inbound/known_misses.txt $(INBOUND_TEST_STAMP) $(INBOUND_XCHECK_STAMP)
	@rm -rf $(INBOUND_FAULT_DIR)
	@mkdir -p $(INBOUND_FAULT_DIR)/rtl/inbound
	cp $(INBOUND_TEST_RTL) $(INBOUND_FAULT_DIR)/rtl/inbound/
	sed -i 's/^\(    wire complete = \)dc_new & dc_done;$$/\1dc_kind[T_DATA] \& dc_done;/' \
	  $(INBOUND_FAULT_DIR)/rtl/inbound/hv_inbound.v
	@if cmp -s rtl/inbound/hv_inbound.v $(INBOUND_FAULT_DIR)/rtl/inbound/hv_inbound.v; then \
	  echo "inbound-test-fault: the completion fault was not planted"; exit 1; fi
	@diff rtl/inbound/hv_inbound.v $(INBOUND_FAULT_DIR)/rtl/inbound/hv_inbound.v || true
	@echo "inbound-test-fault: verilating the faulty copy"
	$(INBOUND_TEST_VERILATOR) -Mdir $(INBOUND_FAULT_DIR)/obj -o ../inbound_tests \
	  $(INBOUND_FAULT_DIR)/rtl/inbound/*.v $(abspath $(INBOUND_TEST_CPP)) > $(INBOUND_FAULT_DIR)/build.log 2>&1 || \
	  { tail -30 $(INBOUND_FAULT_DIR)/build.log; exit 1; }
	@echo "inbound-test-fault: running the bench on the faulty copy"
	@if $(INBOUND_FAULT_DIR)/inbound_tests --jobs $(INBOUND_TEST_JOBS) --known tb/inbound/known_misses.txt \
	    > $(INBOUND_FAULT_DIR)/results.txt; then \
	  grep -E 'PASS|FAIL|passed' $(INBOUND_FAULT_DIR)/results.txt; \
	  echo "inbound-test-fault: FAIL, the bench missed the completion fault"; exit 1; fi
	@grep -E '^[a-z_0-9]+ (PASS|FAIL)|passed|not a listed miss' $(INBOUND_FAULT_DIR)/results.txt
	@echo "inbound-test-fault: the bench caught the completion fault"
	cp $(INBOUND_TEST_RTL) $(INBOUND_FAULT_DIR)/rtl/inbound/
	sed -i 's/^\(    wire \[6:0\]  ra_kind     = kind_flags(\)ra_valid, /\11'"'"'b1, /' \
	  $(INBOUND_FAULT_DIR)/rtl/inbound/hv_inbound.v
	@if cmp -s rtl/inbound/hv_inbound.v $(INBOUND_FAULT_DIR)/rtl/inbound/hv_inbound.v; then \
	  echo "inbound-test-fault: the valid-bit fault was not planted"; exit 1; fi
	@diff rtl/inbound/hv_inbound.v $(INBOUND_FAULT_DIR)/rtl/inbound/hv_inbound.v || true
	iverilog -g2005 -Irtl/include -o $(INBOUND_FAULT_DIR)/xcheck.vvp -s xcheck tb/inbound/xcheck.v \
	  $(INBOUND_FAULT_DIR)/rtl/inbound/*.v
	@vvp -n $(INBOUND_FAULT_DIR)/xcheck.vvp > $(INBOUND_FAULT_DIR)/xcheck.log; tail -3 $(INBOUND_FAULT_DIR)/xcheck.log
	@if grep -q '^xcheck_after_reset FAIL$$' $(INBOUND_FAULT_DIR)/xcheck.log; then \
	  echo "inbound-test-fault: the four-state check caught the valid-bit fault"; else \
	  echo "inbound-test-fault: FAIL, the four-state check missed the valid-bit fault"; exit 1; fi
