# C++ reference model of the transport

CMODEL_DIR := $(BUILD)/cmodel
CMODEL_CXX := g++
CMODEL_FLAGS := -std=c++17 -O2 -Wall -Wextra -pedantic
CMODEL_LIB_SRC := $(sort $(wildcard model/hv_*.cpp))
CMODEL_PROGRAMS := unit_tests scenario driver fill
CMODEL_SCN_DIR := tests/cases

.PHONY: cmodel-build cmodel-test cmodel-scenarios cmodel-goodput cmodel-fill

# library, rebuilt when its sources change content
$(CMODEL_DIR)/libhvmodel.a: $(call hv_stamp,cmodel-lib,$(CMODEL_LIB_SRC) model/hv_model.hpp)
	@mkdir -p $(CMODEL_DIR)/obj
	@echo "cmodel: compiling library"
	@set -e; for src in $(CMODEL_LIB_SRC); do \
	  $(CMODEL_CXX) $(CMODEL_FLAGS) -c $$src -o $(CMODEL_DIR)/obj/$$(basename $$src .cpp).o; done
	@rm -f $@
	ar rcs $@ $(patsubst model/%.cpp,$(CMODEL_DIR)/obj/%.o,$(CMODEL_LIB_SRC))

# one program per main file
define cmodel_program
$(CMODEL_DIR)/hv_$(1): $(call hv_stamp,cmodel-$(1),model/$(1).cpp model/hv_model.hpp) $(CMODEL_DIR)/libhvmodel.a
	$(CMODEL_CXX) $(CMODEL_FLAGS) -o $$@ model/$(1).cpp $(CMODEL_DIR)/libhvmodel.a
endef
$(foreach program,$(CMODEL_PROGRAMS),$(eval $(call cmodel_program,$(program))))

cmodel-build: $(foreach program,$(CMODEL_PROGRAMS),$(CMODEL_DIR)/hv_$(program))

cmodel-test: $(CMODEL_DIR)/hv_unit_tests
	$(CMODEL_DIR)/hv_unit_tests

cmodel-scenarios: $(CMODEL_DIR)/hv_scenario
	$(CMODEL_DIR)/hv_scenario $(sort $(wildcard $(CMODEL_SCN_DIR)/*.scn))

# long runs, repeated only after a change or a failure
CMODEL_SEEDS := 1 2

$(CMODEL_DIR)/goodput.ok: $(CMODEL_DIR)/hv_driver
	@rm -f $@
	@set -e; status=0; for seed in $(CMODEL_SEEDS); do \
	  echo "cmodel: goodput run, seed $$seed"; \
	  $(CMODEL_DIR)/hv_driver --seed $$seed --out $(CMODEL_DIR)/goodput-seed$$seed.txt || status=1; done; \
	exit $$status
	@touch $@

$(CMODEL_DIR)/fill.ok: $(CMODEL_DIR)/hv_fill
	@rm -f $@
	$(CMODEL_DIR)/hv_fill --seed 1 --operations 10000000 --out $(CMODEL_DIR)/fill.txt
	@touch $@

cmodel-goodput: $(CMODEL_DIR)/goodput.ok
	@cat $(foreach seed,$(CMODEL_SEEDS),$(CMODEL_DIR)/goodput-seed$(seed).txt)

cmodel-fill: $(CMODEL_DIR)/fill.ok
	@cat $(CMODEL_DIR)/fill.txt

# Scheduler and timer wheel models against their RTL, through Verilator
CMODEL_RTL_DIR := $(CMODEL_DIR)/rtl
CMODEL_VERILATOR := verilator --cc --exe --build -j 4 -Wno-fatal \
  -CFLAGS "-std=c++17 -O2 -I$(abspath model)" -LDFLAGS "$(abspath $(CMODEL_DIR)/libhvmodel.a)"

.PHONY: cmodel-rtl-check

$(CMODEL_RTL_DIR)/sched_%/Vsched: $(call hv_stamp,cmodel-rtl-sched,rtl/sched/hv_sched.v model/rtl_sched_check.cpp model/hv_model.hpp) $(CMODEL_DIR)/libhvmodel.a
	@command -v verilator >/dev/null || { echo "cmodel-rtl-check: FAIL, verilator not found"; exit 1; }
	@echo "cmodel: building the $* scheduler check"
	@mkdir -p $(@D) && rm -f $@
	$(CMODEL_VERILATOR) --top-module hv_sched --prefix Vsched --public-flat-rw \
	  -GSERVE_REMOVES=$(if $(filter grant,$*),1,0) -CFLAGS -DGRANT_MODE=$(if $(filter grant,$*),1,0) \
	  -Mdir $(@D) -o Vsched rtl/sched/hv_sched.v model/rtl_sched_check.cpp > $(@D).build.log

$(CMODEL_RTL_DIR)/wheel/Vwheel: $(call hv_stamp,cmodel-rtl-wheel,rtl/timer/hv_timer_wheel.v model/rtl_wheel_check.cpp model/hv_model.hpp) $(CMODEL_DIR)/libhvmodel.a
	@command -v verilator >/dev/null || { echo "cmodel-rtl-check: FAIL, verilator not found"; exit 1; }
	@echo "cmodel: building the timer wheel check"
	@mkdir -p $(@D) && rm -f $@
	$(CMODEL_VERILATOR) --top-module hv_timer_wheel --prefix Vwheel \
	  -Mdir $(@D) -o Vwheel rtl/timer/hv_timer_wheel.v model/rtl_wheel_check.cpp > $(@D).build.log

# The walk-load rows stay failing while the wheel visits one entry every four
# cycles.
CMODEL_RTL_RUNS := \
  sched-transmit:$(CMODEL_RTL_DIR)/sched_transmit/Vsched:--seed_1_--operations_200000 \
  sched-grant:$(CMODEL_RTL_DIR)/sched_grant/Vsched:--seed_1_--operations_200000 \
  wheel-order:$(CMODEL_RTL_DIR)/wheel/Vwheel:--seed_1_--ticks_600 \
  wheel-load-900:$(CMODEL_RTL_DIR)/wheel/Vwheel:--load_900_--timeout_40_--ticks_3000 \
  wheel-load-2048-rto:$(CMODEL_RTL_DIR)/wheel/Vwheel:--load_2048_--timeout_40_--ticks_3000 \
  wheel-load-2048-rx:$(CMODEL_RTL_DIR)/wheel/Vwheel:--load_2048_--timeout_60_--ticks_3000

$(CMODEL_DIR)/rtl-check.ok: $(CMODEL_RTL_DIR)/sched_transmit/Vsched $(CMODEL_RTL_DIR)/sched_grant/Vsched \
  $(CMODEL_RTL_DIR)/wheel/Vwheel
	@rm -f $@
	@passed=0; failed=0; for run in $(CMODEL_RTL_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; program=$${rest%%:*}; args=$$(echo $${rest#*:} | tr _ ' '); \
	  echo "cmodel-rtl-check: $$name"; \
	  if timeout 600 $$program $$args > $(CMODEL_DIR)/rtl-$$name.txt 2>&1; then passed=$$((passed+1)); \
	  else failed=$$((failed+1)); echo "  FAIL"; fi; tail -n 3 $(CMODEL_DIR)/rtl-$$name.txt; \
	done; echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
	@touch $@

cmodel-rtl-check: $(CMODEL_DIR)/rtl-check.ok
