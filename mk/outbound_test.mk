# Outbound engine unit testbench

OUTBOUND_TEST_DIR  := $(BUILD)/outbound_test
OUTBOUND_TEST_RTL  := $(sort $(wildcard rtl/outbound/*.v))
OUTBOUND_TEST_CPP  := $(addprefix tb/outbound/,main.cpp tests.cpp bench.cpp traffic.cpp reference.cpp)
OUTBOUND_TEST_HDR  := $(addprefix tb/outbound/,tests.hpp bench.hpp traffic.hpp reference.hpp)
OUTBOUND_TEST_JOBS ?= 8
OUTBOUND_TEST_VERILATOR := verilator --cc --exe --build -O2 -j 8 -Wno-fatal -Irtl/include --top-module hv_outbound \
                           -CFLAGS "-std=c++17 -O2 -Wall -I$(CURDIR)/tb/outbound"

OUTBOUND_TEST_STAMP   = $(call hv_stamp,outbound-test,$(OUTBOUND_TEST_RTL) rtl/include/hv_defs.vh \
                        $(OUTBOUND_TEST_CPP) $(OUTBOUND_TEST_HDR) mk/outbound_test.mk)
OUTBOUND_XCHECK_STAMP = $(call hv_stamp,outbound-xcheck,$(OUTBOUND_TEST_RTL) rtl/include/hv_defs.vh \
                        tb/outbound/xcheck.v mk/outbound_test.mk)

.PHONY: outbound-test outbound-coverage outbound-test-fault

# Verilator bench
$(OUTBOUND_TEST_DIR)/outbound_tests: $(OUTBOUND_TEST_STAMP)
	@mkdir -p $(OUTBOUND_TEST_DIR)
	@echo "outbound-test: verilating hv_outbound with the bench, log in $(OUTBOUND_TEST_DIR)/build.log"
	$(OUTBOUND_TEST_VERILATOR) -Mdir $(OUTBOUND_TEST_DIR)/obj -o ../outbound_tests \
	  $(OUTBOUND_TEST_RTL) $(abspath $(OUTBOUND_TEST_CPP)) > $(OUTBOUND_TEST_DIR)/build.log 2>&1 || \
	  { tail -30 $(OUTBOUND_TEST_DIR)/build.log; rm -f $@; exit 1; }

# Icarus four-state check. An engine that Icarus cannot build fails the check.
$(OUTBOUND_TEST_DIR)/xcheck.txt: $(OUTBOUND_XCHECK_STAMP)
	@mkdir -p $(OUTBOUND_TEST_DIR)
	@echo "outbound-test: four-state check under Icarus"
	@rm -f $(OUTBOUND_TEST_DIR)/xcheck.log
	@iverilog -g2005 -Irtl/include -o $(OUTBOUND_TEST_DIR)/xcheck.vvp -s xcheck tb/outbound/xcheck.v \
	    $(OUTBOUND_TEST_RTL) > $(OUTBOUND_TEST_DIR)/xcheck_build.log 2>&1 && \
	  timeout 120 vvp -n $(OUTBOUND_TEST_DIR)/xcheck.vvp > $(OUTBOUND_TEST_DIR)/xcheck.log 2>&1; \
	  cat $(OUTBOUND_TEST_DIR)/xcheck_build.log $(OUTBOUND_TEST_DIR)/xcheck.log 2> /dev/null | grep -v '^VCD' || true
	@grep -E '^xcheck_after_reset (PASS|FAIL)$$' $(OUTBOUND_TEST_DIR)/xcheck.log > $@.tmp 2> /dev/null || \
	  echo "xcheck_after_reset FAIL" > $@.tmp
	@mv $@.tmp $@

outbound-test: $(OUTBOUND_TEST_DIR)/outbound_tests $(OUTBOUND_TEST_DIR)/xcheck.txt tb/outbound/known_misses.txt
	@echo "outbound-test: every test, misses listed in tb/outbound/known_misses.txt"
	$(OUTBOUND_TEST_DIR)/outbound_tests --jobs $(OUTBOUND_TEST_JOBS) --known tb/outbound/known_misses.txt \
	  --import $(OUTBOUND_TEST_DIR)/xcheck.txt | tee $(OUTBOUND_TEST_DIR)/results.txt; exit $${PIPESTATUS[0]}

# Line coverage of rtl/outbound over every test
$(OUTBOUND_TEST_DIR)/coverage/outbound_tests: $(OUTBOUND_TEST_STAMP)
	@mkdir -p $(OUTBOUND_TEST_DIR)/coverage
	@echo "outbound-coverage: verilating with --coverage-line, log in $(OUTBOUND_TEST_DIR)/coverage/build.log"
	$(OUTBOUND_TEST_VERILATOR) --coverage-line -Mdir $(OUTBOUND_TEST_DIR)/coverage/obj -o ../outbound_tests \
	  $(OUTBOUND_TEST_RTL) $(abspath $(OUTBOUND_TEST_CPP)) > $(OUTBOUND_TEST_DIR)/coverage/build.log 2>&1 || \
	  { tail -30 $(OUTBOUND_TEST_DIR)/coverage/build.log; rm -f $@; exit 1; }

outbound-coverage: $(OUTBOUND_TEST_DIR)/coverage/outbound_tests tb/outbound/known_misses.txt
	@rm -rf $(OUTBOUND_TEST_DIR)/coverage/data $(OUTBOUND_TEST_DIR)/coverage/annotated
	@mkdir -p $(OUTBOUND_TEST_DIR)/coverage/data
	@echo "outbound-coverage: every test with line coverage"
	$(OUTBOUND_TEST_DIR)/coverage/outbound_tests --jobs $(OUTBOUND_TEST_JOBS) --known tb/outbound/known_misses.txt \
	  --coverage $(OUTBOUND_TEST_DIR)/coverage/data > $(OUTBOUND_TEST_DIR)/coverage/results.txt; \
	  status=$$?; tail -1 $(OUTBOUND_TEST_DIR)/coverage/results.txt; [ $$status -eq 0 ]
	@ls $(OUTBOUND_TEST_DIR)/coverage/data/*.dat > /dev/null
	verilator_coverage --write-info $(OUTBOUND_TEST_DIR)/coverage/outbound.info \
	  --annotate $(OUTBOUND_TEST_DIR)/coverage/annotated $(OUTBOUND_TEST_DIR)/coverage/data/*.dat
	python3 tb/outbound/coverage.py $(OUTBOUND_TEST_DIR)/coverage/outbound.info rtl/outbound \
	  | tee $(OUTBOUND_TEST_DIR)/coverage/summary.txt; exit $${PIPESTATUS[0]}

# The bench must catch a planted fault in a private copy of the engine: the
# timeout resend of packet base at the grant limit instead of base - 1, and
# for the four-state check, sends taken without their valid.
OUTBOUND_FAULT_DIR := $(OUTBOUND_TEST_DIR)/faulty

outbound-test-fault: tb/outbound/known_misses.txt $(OUTBOUND_TEST_STAMP) $(OUTBOUND_XCHECK_STAMP)
	@rm -rf $(OUTBOUND_FAULT_DIR)
	@mkdir -p $(OUTBOUND_FAULT_DIR)/rtl
	cp $(OUTBOUND_TEST_RTL) $(OUTBOUND_FAULT_DIR)/rtl/
	sed -i 's/^\(    wire         d_at_grant = \).*;$$/\11'"'"'b0;/' $(OUTBOUND_FAULT_DIR)/rtl/hv_outbound.v
	@if cmp -s rtl/outbound/hv_outbound.v $(OUTBOUND_FAULT_DIR)/rtl/hv_outbound.v; then \
	  echo "outbound-test-fault: the probe fault was not planted"; exit 1; fi
	@diff rtl/outbound/hv_outbound.v $(OUTBOUND_FAULT_DIR)/rtl/hv_outbound.v || true
	@echo "outbound-test-fault: verilating the faulty copy"
	$(OUTBOUND_TEST_VERILATOR) -Mdir $(OUTBOUND_FAULT_DIR)/obj -o ../outbound_tests \
	  $(OUTBOUND_FAULT_DIR)/rtl/*.v $(abspath $(OUTBOUND_TEST_CPP)) > $(OUTBOUND_FAULT_DIR)/build.log 2>&1 || \
	  { tail -30 $(OUTBOUND_FAULT_DIR)/build.log; exit 1; }
	@echo "outbound-test-fault: running the bench on the faulty copy"
	@if $(OUTBOUND_FAULT_DIR)/outbound_tests --jobs $(OUTBOUND_TEST_JOBS) --known tb/outbound/known_misses.txt \
	    > $(OUTBOUND_FAULT_DIR)/results.txt; then \
	  grep -E '^[a-z_0-9]+ (PASS|FAIL)|passed' $(OUTBOUND_FAULT_DIR)/results.txt; \
	  echo "outbound-test-fault: FAIL, the bench missed the probe fault"; exit 1; fi
	@grep -E '^[a-z_0-9]+ (PASS|FAIL)|passed|not a listed miss' $(OUTBOUND_FAULT_DIR)/results.txt
	@echo "outbound-test-fault: the bench caught the probe fault"
	cp $(OUTBOUND_TEST_RTL) $(OUTBOUND_FAULT_DIR)/rtl/
	sed -i 's/^\(    wire take_send = send_ready\) & send_valid;$$/\1;/' $(OUTBOUND_FAULT_DIR)/rtl/hv_outbound.v
	@if cmp -s rtl/outbound/hv_outbound.v $(OUTBOUND_FAULT_DIR)/rtl/hv_outbound.v; then \
	  echo "outbound-test-fault: the valid fault was not planted"; exit 1; fi
	@diff rtl/outbound/hv_outbound.v $(OUTBOUND_FAULT_DIR)/rtl/hv_outbound.v || true
	iverilog -g2005 -Irtl/include -o $(OUTBOUND_FAULT_DIR)/xcheck.vvp -s xcheck tb/outbound/xcheck.v \
	  $(OUTBOUND_FAULT_DIR)/rtl/*.v
	@timeout 120 vvp -n $(OUTBOUND_FAULT_DIR)/xcheck.vvp > $(OUTBOUND_FAULT_DIR)/xcheck.log; \
	  tail -3 $(OUTBOUND_FAULT_DIR)/xcheck.log
	@if grep -q '^xcheck_after_reset FAIL$$' $(OUTBOUND_FAULT_DIR)/xcheck.log; then \
	  echo "outbound-test-fault: the four-state check caught the valid fault"; else \
	  echo "outbound-test-fault: FAIL, the four-state check missed the valid fault"; exit 1; fi
