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
