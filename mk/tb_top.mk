# Top-level testbench harness and the host-link loopback bench

TB_TOP_DIR     := $(BUILD)/tb_top
HL_LOOP_DIR    := $(BUILD)/hostlink_loop
TB_VERILATOR   := verilator --cc --exe --build --timing --timescale 1ns/1ps -O2 -Wno-fatal -Wno-lint -Wno-style \
                  -Irtl/include -CFLAGS "-std=c++17 -O2 -Itb/top -I$(CURDIR)/tb/top -I$(CURDIR)/tb/hostlink_loop"

HL_LOOP_RTL    := tb/hostlink_loop/hl_loop_top.v rtl/top/hv_clocks.v rtl/top/hv_io_ring.v \
                  $(sort $(wildcard rtl/hostlink/*.v)) $(sort $(wildcard tb/prims/*.v))
HL_LOOP_CPP    := tb/hostlink_loop/hl_loop.cpp tb/top/host_link.cpp
HL_LOOP_HDR    := tb/hostlink_loop/core_fixture.hpp tb/top/host_link.hpp tb/top/flit.hpp tb/top/host_memory.hpp \
                  tb/top/runner.hpp
HL_LOOP_JOBS   ?= $(shell nproc)

.PHONY: hostlink-loop-build hostlink-loop-test tb-top-build tb-top-short tb-top-full tb-top-selftest

# Host-link loopback bench
$(HL_LOOP_DIR)/Vhl_loop_top: $(call hv_stamp,hostlink_loop,$(HL_LOOP_RTL) $(HL_LOOP_CPP) $(HL_LOOP_HDR) mk/tb_top.mk)
	@mkdir -p $(HL_LOOP_DIR)
	@echo "hostlink-loop: verilating hl_loop_top with rtl/hostlink and the primitive models"
	$(TB_VERILATOR) -j 8 --top-module hl_loop_top -Mdir $(HL_LOOP_DIR)/obj -o ../Vhl_loop_top \
	  $(HL_LOOP_RTL) $(abspath $(HL_LOOP_CPP)) > $(HL_LOOP_DIR)/build.log 2>&1 || \
	  { tail -30 $(HL_LOOP_DIR)/build.log; exit 1; }

hostlink-loop-build: $(HL_LOOP_DIR)/Vhl_loop_top

hostlink-loop-test: $(HL_LOOP_DIR)/Vhl_loop_top tb/hostlink_loop/known_misses.txt
	@echo "hostlink-loop: running every test, misses listed in tb/hostlink_loop/known_misses.txt"
	$(HL_LOOP_DIR)/Vhl_loop_top --jobs $(HL_LOOP_JOBS) --known tb/hostlink_loop/known_misses.txt \
	  | tee $(HL_LOOP_DIR)/results.txt; exit $${PIPESTATUS[0]}

# Top-level testbench
TB_TOP_RTL     := rtl/top/havelock_top.v $(filter-out rtl/top/havelock_top.v,$(sort $(wildcard rtl/*/*.v))) \
                  $(sort $(wildcard tb/prims/*.v))
TB_TOP_CPP     := tb/top/tb_top.cpp tb/top/top_bench.cpp tb/top/scenario.cpp tb/top/scoreboard.cpp \
                  tb/top/monitor.cpp tb/top/host_link.cpp tb/top/host_queues.cpp tb/top/rgmii_phy.cpp \
                  tb/top/peer.cpp tb/top/frames.cpp tb/top/cases_send.cpp tb/top/cases_link.cpp tb/top/cases_queue.cpp
TB_TOP_HDR     := $(sort $(wildcard tb/top/*.hpp)) tb/top/monitor.vlt
TB_TOP_JOBS    ?= 8
TB_SELFTEST    := tb/top/selftest.cpp tb/top/frames.cpp tb/top/rgmii_phy.cpp tb/top/peer.cpp

$(TB_TOP_DIR)/Vhavelock_top: $(call hv_stamp,tb_top,$(wildcard $(TB_TOP_RTL)) $(TB_TOP_CPP) $(TB_TOP_HDR) \
    model/hv_model.hpp mk/tb_top.mk) $(CMODEL_DIR)/libhvmodel.a
	@if [ ! -f rtl/top/havelock_top.v ]; then \
	  echo "tb-top-build: rtl/top/havelock_top.v does not exist yet, so the top-level testbench cannot be built"; \
	  exit 1; fi
	@mkdir -p $(TB_TOP_DIR)
	@echo "tb-top-build: verilating havelock_top with the harness, log in $(TB_TOP_DIR)/build.log"
	$(TB_VERILATOR) --vpi -CFLAGS "-I$(CURDIR)/model" -j 8 --top-module havelock_top -Mdir $(TB_TOP_DIR)/obj \
	  -o ../Vhavelock_top tb/top/monitor.vlt $(TB_TOP_RTL) $(abspath $(TB_TOP_CPP)) \
	  $(abspath $(CMODEL_DIR)/libhvmodel.a) > $(TB_TOP_DIR)/build.log 2>&1 || \
	  { tail -30 $(TB_TOP_DIR)/build.log; exit 1; }

tb-top-build: $(TB_TOP_DIR)/Vhavelock_top

tb-top-short: $(TB_TOP_DIR)/Vhavelock_top tb/top/known_misses.txt
	@echo "tb-top-short: CI cases, misses listed in tb/top/known_misses.txt"
	$(TB_TOP_DIR)/Vhavelock_top --jobs $(TB_TOP_JOBS) --known tb/top/known_misses.txt \
	  | tee $(TB_TOP_DIR)/short.txt; exit $${PIPESTATUS[0]}

tb-top-full: $(TB_TOP_DIR)/Vhavelock_top tb/top/known_misses.txt
	@echo "tb-top-full: full-length cases, misses listed in tb/top/known_misses.txt"
	$(TB_TOP_DIR)/Vhavelock_top --full --jobs $(TB_TOP_JOBS) --known tb/top/known_misses.txt \
	  | tee $(TB_TOP_DIR)/full.txt; exit $${PIPESTATUS[0]}

# Harness parts that need no RTL
$(TB_TOP_DIR)/selftest: $(call hv_stamp,tb_selftest,$(TB_SELFTEST) $(TB_TOP_HDR) model/hv_model.hpp) \
    $(CMODEL_DIR)/libhvmodel.a
	@mkdir -p $(TB_TOP_DIR)
	g++ -std=c++17 -O2 -Wall -Wextra -Itb/top -Imodel -o $@ $(TB_SELFTEST) $(CMODEL_DIR)/libhvmodel.a

tb-top-selftest: $(TB_TOP_DIR)/selftest
	$(TB_TOP_DIR)/selftest
