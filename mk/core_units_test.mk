# Unit testbenches of the RPC lookup and the per-port scheduler

UNIT_TEST_ROOT := $(shell verilator --getenv VERILATOR_ROOT 2>/dev/null)
UNIT_TEST_JOBS ?= 8
UNIT_TEST_VERILATOR := verilator --cc --build -O2 -j 8 -Wno-fatal
UNIT_TEST_CXX := g++ -std=c++17 -O2 -Wall -Wextra -isystem $(UNIT_TEST_ROOT)/include -isystem $(UNIT_TEST_ROOT)/include/vltstd

# Line coverage of every file of a unit from a verilator_coverage info file
UNIT_TEST_LINES := awk -F'[:,]' '/^SF:/ { file = $$2 } /^DA:/ { lines[file]++; if ($$3 > 0) hit[file]++ } \
  END { for (file in lines) { all += lines[file]; got += hit[file]; \
  printf "%-34s %5d of %5d lines %6.1f%%\n", file, hit[file], lines[file], 100 * hit[file] / lines[file] } \
  if (all == 0) { print "no line coverage found"; exit 1 } \
  printf "%-34s %5d of %5d lines %6.1f%%\n", "total", got, all, 100 * got / all }'

.PHONY: lookup-test lookup-coverage lookup-test-fault sched-test sched-coverage sched-test-fault

# Lookup: two instances and the hash alone, linked into one runner.
# $(1) build folder, $(2) RTL folder, $(3) extra Verilator and compiler options
LOOKUP_TEST_DIR := $(BUILD)/lookup_test
LOOKUP_TEST_RTL := $(sort $(wildcard rtl/lookup/*.v))
LOOKUP_TEST_CPP := $(addprefix tb/lookup/,main.cpp tests.cpp reference.cpp)
LOOKUP_TEST_HDR := $(addprefix tb/lookup/,runner.hpp bench.hpp reference.hpp)
LOOKUP_TEST_STAMP = $(call hv_stamp,lookup-test,$(LOOKUP_TEST_RTL) $(LOOKUP_TEST_CPP) $(LOOKUP_TEST_HDR) \
  mk/core_units_test.mk)

define lookup_test_build
	@command -v verilator > /dev/null || { echo "lookup-test: verilator not found"; exit 1; }
	@rm -rf $(1)/obj && mkdir -p $(1)/obj
	@echo "lookup-test: verilating the inbound instance, log in $(1)/build.log"
	$(UNIT_TEST_VERILATOR) $(3) --top-module hv_lookup -GDONE_TABLE=1 --prefix Vlookup_in -Mdir $(1)/obj/in \
	  $(2)/*.v > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	@echo "lookup-test: verilating the outbound instance"
	$(UNIT_TEST_VERILATOR) $(3) --top-module hv_lookup -GDONE_TABLE=0 --prefix Vlookup_out -Mdir $(1)/obj/out \
	  $(2)/*.v >> $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	@echo "lookup-test: verilating the hash"
	$(UNIT_TEST_VERILATOR) $(3) --top-module hv_lookup_hash --prefix Vlookup_hash -Mdir $(1)/obj/hash \
	  $(2)/hv_lookup_hash.v >> $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	@echo "lookup-test: compiling the bench"
	$(UNIT_TEST_CXX) $(if $(3),-DVM_COVERAGE=1) -Itb/lookup -I$(1)/obj/in -I$(1)/obj/out -I$(1)/obj/hash \
	  -o $(1)/lookup_tests $(LOOKUP_TEST_CPP) $(1)/obj/in/libVlookup_in.a $(1)/obj/out/libVlookup_out.a \
	  $(1)/obj/hash/libVlookup_hash.a $(1)/obj/in/libverilated.a -pthread >> $(1)/build.log 2>&1 || \
	  { tail -20 $(1)/build.log; exit 1; }
endef

$(LOOKUP_TEST_DIR)/run/lookup_tests: $(LOOKUP_TEST_STAMP)
	$(call lookup_test_build,$(LOOKUP_TEST_DIR)/run,rtl/lookup,)

$(LOOKUP_TEST_DIR)/coverage/lookup_tests: $(LOOKUP_TEST_STAMP)
	$(call lookup_test_build,$(LOOKUP_TEST_DIR)/coverage,rtl/lookup,--coverage-line)

lookup-test: $(LOOKUP_TEST_DIR)/run/lookup_tests
	@rm -rf $(LOOKUP_TEST_DIR)/run/logs && mkdir -p $(LOOKUP_TEST_DIR)/run/logs
	@echo "lookup-test: every test, misses listed in tb/lookup/known_misses.txt"
	$(LOOKUP_TEST_DIR)/run/lookup_tests --jobs $(UNIT_TEST_JOBS) --known tb/lookup/known_misses.txt \
	  --logs $(LOOKUP_TEST_DIR)/run/logs | tee $(LOOKUP_TEST_DIR)/results.txt; exit $${PIPESTATUS[0]}

lookup-coverage: $(LOOKUP_TEST_DIR)/coverage/lookup_tests
	@rm -rf $(LOOKUP_TEST_DIR)/coverage/data $(LOOKUP_TEST_DIR)/coverage/logs $(LOOKUP_TEST_DIR)/coverage/annotated
	@mkdir -p $(LOOKUP_TEST_DIR)/coverage/data $(LOOKUP_TEST_DIR)/coverage/logs
	@echo "lookup-coverage: every test with line coverage"
	$(LOOKUP_TEST_DIR)/coverage/lookup_tests --jobs $(UNIT_TEST_JOBS) --known tb/lookup/known_misses.txt \
	  --logs $(LOOKUP_TEST_DIR)/coverage/logs --coverage $(LOOKUP_TEST_DIR)/coverage/data \
	  > $(LOOKUP_TEST_DIR)/coverage/results.txt; status=$$?; tail -1 $(LOOKUP_TEST_DIR)/coverage/results.txt; \
	  exit $$status
	verilator_coverage --write-info $(LOOKUP_TEST_DIR)/coverage/lookup.info \
	  --annotate $(LOOKUP_TEST_DIR)/coverage/annotated $(LOOKUP_TEST_DIR)/coverage/data/*.dat
	@$(UNIT_TEST_LINES) $(LOOKUP_TEST_DIR)/coverage/lookup.info | tee $(LOOKUP_TEST_DIR)/coverage/summary.txt; \
	  exit $${PIPESTATUS[0]}

# The bench must fail on a private copy with a planted fault: an insert on a
# tie goes to table 1.
LOOKUP_FAULT_DIR := $(LOOKUP_TEST_DIR)/fault

lookup-test-fault: $(LOOKUP_TEST_STAMP)
	@rm -rf $(LOOKUP_FAULT_DIR) && mkdir -p $(LOOKUP_FAULT_DIR)/rtl
	cp $(LOOKUP_TEST_RTL) $(LOOKUP_FAULT_DIR)/rtl/
	sed -i 's/^\(        to_table1 = count4(free1) \)> \(count4(free0);\)$$/\1>= \2/' $(LOOKUP_FAULT_DIR)/rtl/hv_lookup.v
	@if cmp -s rtl/lookup/hv_lookup.v $(LOOKUP_FAULT_DIR)/rtl/hv_lookup.v; then \
	  echo "lookup-test-fault: the fault was not planted"; exit 1; fi
	@diff rtl/lookup/hv_lookup.v $(LOOKUP_FAULT_DIR)/rtl/hv_lookup.v || true
	$(call lookup_test_build,$(LOOKUP_FAULT_DIR),$(LOOKUP_FAULT_DIR)/rtl,)
	@mkdir -p $(LOOKUP_FAULT_DIR)/logs
	@if $(LOOKUP_FAULT_DIR)/lookup_tests --jobs $(UNIT_TEST_JOBS) --known tb/lookup/known_misses.txt \
	    --logs $(LOOKUP_FAULT_DIR)/logs > $(LOOKUP_FAULT_DIR)/results.txt; then \
	  tail -1 $(LOOKUP_FAULT_DIR)/results.txt; echo "lookup-test-fault: FAIL, the bench missed the fault"; exit 1; fi
	@grep -E 'not a listed miss|passed,' $(LOOKUP_FAULT_DIR)/results.txt
	@echo "lookup-test-fault: the bench caught the fault"

# Scheduler: both modes linked into one runner, which takes the runner
# header from the lookup bench
SCHED_TEST_DIR := $(BUILD)/sched_test
SCHED_TEST_CPP := $(addprefix tb/sched/,main.cpp tests.cpp reference.cpp)
SCHED_TEST_HDR := tb/lookup/runner.hpp $(addprefix tb/sched/,bench.hpp reference.hpp)
SCHED_TEST_STAMP = $(call hv_stamp,sched-test,rtl/sched/hv_sched.v $(SCHED_TEST_CPP) $(SCHED_TEST_HDR) \
  mk/core_units_test.mk)

# $(1) build folder, $(2) scheduler source, $(3) extra Verilator and compiler options
define sched_test_build
	@command -v verilator > /dev/null || { echo "sched-test: verilator not found"; exit 1; }
	@rm -rf $(1)/obj && mkdir -p $(1)/obj
	@echo "sched-test: verilating grant mode, log in $(1)/build.log"
	$(UNIT_TEST_VERILATOR) $(3) --top-module hv_sched -GSERVE_REMOVES=1 --prefix Vsched_grant -Mdir $(1)/obj/grant \
	  $(2) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	@echo "sched-test: verilating transmit mode"
	$(UNIT_TEST_VERILATOR) $(3) --top-module hv_sched -GSERVE_REMOVES=0 --prefix Vsched_transmit \
	  -Mdir $(1)/obj/transmit $(2) >> $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	@echo "sched-test: compiling the bench"
	$(UNIT_TEST_CXX) $(if $(3),-DVM_COVERAGE=1) -Itb/sched -Itb/lookup -I$(1)/obj/grant -I$(1)/obj/transmit \
	  -o $(1)/sched_tests $(SCHED_TEST_CPP) $(1)/obj/grant/libVsched_grant.a \
	  $(1)/obj/transmit/libVsched_transmit.a $(1)/obj/grant/libverilated.a -pthread >> $(1)/build.log 2>&1 || \
	  { tail -20 $(1)/build.log; exit 1; }
endef

$(SCHED_TEST_DIR)/run/sched_tests: $(SCHED_TEST_STAMP)
	$(call sched_test_build,$(SCHED_TEST_DIR)/run,rtl/sched/hv_sched.v,)

$(SCHED_TEST_DIR)/coverage/sched_tests: $(SCHED_TEST_STAMP)
	$(call sched_test_build,$(SCHED_TEST_DIR)/coverage,rtl/sched/hv_sched.v,--coverage-line)

sched-test: $(SCHED_TEST_DIR)/run/sched_tests
	@rm -rf $(SCHED_TEST_DIR)/run/logs && mkdir -p $(SCHED_TEST_DIR)/run/logs
	@echo "sched-test: every test, misses listed in tb/sched/known_misses.txt"
	$(SCHED_TEST_DIR)/run/sched_tests --jobs $(UNIT_TEST_JOBS) --known tb/sched/known_misses.txt \
	  --logs $(SCHED_TEST_DIR)/run/logs | tee $(SCHED_TEST_DIR)/results.txt; exit $${PIPESTATUS[0]}

sched-coverage: $(SCHED_TEST_DIR)/coverage/sched_tests
	@rm -rf $(SCHED_TEST_DIR)/coverage/data $(SCHED_TEST_DIR)/coverage/logs $(SCHED_TEST_DIR)/coverage/annotated
	@mkdir -p $(SCHED_TEST_DIR)/coverage/data $(SCHED_TEST_DIR)/coverage/logs
	@echo "sched-coverage: every test with line coverage"
	$(SCHED_TEST_DIR)/coverage/sched_tests --jobs $(UNIT_TEST_JOBS) --known tb/sched/known_misses.txt \
	  --logs $(SCHED_TEST_DIR)/coverage/logs --coverage $(SCHED_TEST_DIR)/coverage/data \
	  > $(SCHED_TEST_DIR)/coverage/results.txt; status=$$?; tail -1 $(SCHED_TEST_DIR)/coverage/results.txt; \
	  exit $$status
	verilator_coverage --write-info $(SCHED_TEST_DIR)/coverage/sched.info \
	  --annotate $(SCHED_TEST_DIR)/coverage/annotated $(SCHED_TEST_DIR)/coverage/data/*.dat
	@$(UNIT_TEST_LINES) $(SCHED_TEST_DIR)/coverage/sched.info | tee $(SCHED_TEST_DIR)/coverage/summary.txt; \
	  exit $${PIPESTATUS[0]}

# The bench must fail on a private copy with a planted fault: a refill takes
# the highest non-empty class instead of the lowest.
SCHED_FAULT_DIR := $(SCHED_TEST_DIR)/fault

sched-test-fault: $(SCHED_TEST_STAMP)
	@rm -rf $(SCHED_FAULT_DIR) && mkdir -p $(SCHED_FAULT_DIR)
	cp rtl/sched/hv_sched.v $(SCHED_FAULT_DIR)/hv_sched.v
	sed -i 's/for (n = 15; n >= 0; n = n - 1)/for (n = 0; n <= 15; n = n + 1)/' $(SCHED_FAULT_DIR)/hv_sched.v
	@if cmp -s rtl/sched/hv_sched.v $(SCHED_FAULT_DIR)/hv_sched.v; then \
	  echo "sched-test-fault: the fault was not planted"; exit 1; fi
	@diff rtl/sched/hv_sched.v $(SCHED_FAULT_DIR)/hv_sched.v || true
	$(call sched_test_build,$(SCHED_FAULT_DIR),$(SCHED_FAULT_DIR)/hv_sched.v,)
	@mkdir -p $(SCHED_FAULT_DIR)/logs
	@if $(SCHED_FAULT_DIR)/sched_tests --jobs $(UNIT_TEST_JOBS) --known tb/sched/known_misses.txt \
	    --logs $(SCHED_FAULT_DIR)/logs > $(SCHED_FAULT_DIR)/results.txt; then \
	  tail -1 $(SCHED_FAULT_DIR)/results.txt; echo "sched-test-fault: FAIL, the bench missed the fault"; exit 1; fi
	@grep -E 'not a listed miss|passed,' $(SCHED_FAULT_DIR)/results.txt
	@echo "sched-test-fault: the bench caught the fault"
