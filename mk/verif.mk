# Release checks

VERIF_DIR  := $(BUILD)/verif
VERIF_JOBS ?= 3

.PHONY: tb-top-coverage netlist-smoke fourstate

# ---------------------------------------------------------------
# Line coverage of the top-level bench

COV_DIR    := $(VERIF_DIR)/coverage
COV_RTL    := $(filter rtl/%,$(TB_TOP_RTL))
COV_TARGET := 90
COV_FULL   ?= 0

# Lines left out of the figure as unreachable by design, as file:line
COV_EXCLUDE :=

$(COV_DIR)/Vhavelock_top: $(call hv_stamp,verif-coverage,$(wildcard $(TB_TOP_RTL)) $(TB_TOP_CPP) $(TB_TOP_HDR) \
    model/hv_model.hpp mk/tb_top.mk mk/verif.mk) $(CMODEL_DIR)/libhvmodel.a
	@mkdir -p $(COV_DIR)
	@echo "tb-top-coverage: verilating havelock_top with line coverage, log in $(COV_DIR)/build.log"
	@start=$$(date +%s); \
	$(TB_VERILATOR) --coverage-line --vpi -CFLAGS "-I$(CURDIR)/model" -j $(VERIF_JOBS) --top-module havelock_top \
	  -Mdir $(COV_DIR)/obj -o ../Vhavelock_top tb/top/monitor.vlt $(TB_TOP_RTL) $(abspath $(TB_TOP_CPP)) \
	  $(abspath $(CMODEL_DIR)/libhvmodel.a) > $(COV_DIR)/build.log 2>&1 || \
	  { tail -30 $(COV_DIR)/build.log; echo "tb-top-coverage: FAIL, the coverage build did not finish"; exit 1; }; \
	echo "tb-top-coverage: built in $$(( $$(date +%s) - start )) s"

# Per-file line figures from the merged lcov file. Verilator puts line points
# only in procedural code, so a file with no always or initial block has none
# and is listed as such. Any other file without data fails the check.
define verif_coverage_awk
BEGIN {
    count = split(rtl, names, " ")
    for (i = 1; i <= count; i++)
        wanted[names[i]] = 1
    split(structural, plain, " ")
    for (i in plain)
        instances_only[plain[i]] = 1
    split(exclude, skip, " ")
    for (i in skip)
        excluded[skip[i]] = 1
    errors = 0
}

/^SF:/ {
    file = substr($0, 4)
    sub("^" root "/", "", file)
    seen[file] = 1
    next
}

/^DA:/ {
    split(substr($0, 4), field, ",")
    if (file ~ /^tb\//)
        next
    if (field[1] !~ /^[0-9]+$/ || field[2] !~ /^[0-9]+$/) {
        print "tb-top-coverage: cannot parse " $0
        errors++
        next
    }
    key = file SUBSEP field[1]
    if (!(key in hits) || field[2] + 0 > hits[key])
        hits[key] = field[2] + 0
    next
}

/^BRDA:/ {
    split(substr($0, 6), field, ",")
    if (file ~ /^tb\//)
        next
    key = file SUBSEP field[1] SUBSEP field[2] SUBSEP field[3]
    taken = field[4] ~ /^[0-9]+$/ ? field[4] + 0 : 0
    if (!(key in branch_hits) || taken > branch_hits[key])
        branch_hits[key] = taken
    next
}

/^(TN:|BRF:|BRH:|LF:|LH:|FN:|FNDA:|FNF:|FNH:|end_of_record)/ || /^$/ {
    next
}

{
    print "tb-top-coverage: cannot parse " $0
    errors++
}

END {
    for (key in hits) {
        split(key, part, SUBSEP)
        if (part[1] ":" part[2] in excluded) {
            dropped++
            continue
        }
        if (!(part[1] in wanted)) {
            print "tb-top-coverage: coverage data for " part[1] ", which is not an RTL file of the bench"
            errors++
            continue
        }
        total[part[1]]++
        if (hits[key] > 0)
            covered[part[1]]++
    }

    for (key in branch_hits) {
        split(key, part, SUBSEP)
        branches[part[1]]++
        if (branch_hits[key] > 0)
            branches_taken[part[1]]++
    }

    printf "%-40s %8s %8s %7s %10s\n", "file", "covered", "lines", "percent", "branches"
    for (i = 1; i <= count; i++) {
        name = names[i]
        if (!(name in total) && name in instances_only) {
            printf "%-40s no procedural lines\n", name
            continue
        }
        if (!(name in total)) {
            printf "%-40s no coverage data\n", name
            errors++
            continue
        }
        printf "%-40s %8d %8d %6.1f%% %5d/%-5d\n", name, covered[name], total[name], 100 * covered[name] / total[name],
            branches_taken[name], branches[name]
        all_covered += covered[name]
        all_lines += total[name]
        all_taken += branches_taken[name]
        all_branches += branches[name]
    }
    if (all_lines == 0) {
        print "tb-top-coverage: no RTL lines in the coverage data"
        exit 1
    }
    percent = 100 * all_covered / all_lines
    printf "%-40s %8d %8d %6.1f%% %5d/%-5d\n", "total", all_covered, all_lines, percent, all_taken, all_branches
    printf "%d lines excluded as unreachable, branch figures are for information only\n", dropped
    if (errors > 0) {
        printf "tb-top-coverage: FAIL, %d problems in the coverage data\n", errors
        exit 1
    }
    if (percent < target) {
        printf "tb-top-coverage: FAIL, %.1f%% of RTL lines covered, below the %d%% target\n", percent, target
        exit 1
    }
    printf "tb-top-coverage: PASS, %.1f%% of RTL lines covered, target %d%%\n", percent, target
}
endef
export VERIF_COVERAGE_AWK := $(value verif_coverage_awk)

# Run the cases, one data file a test, then merge and judge
tb-top-coverage: $(COV_DIR)/Vhavelock_top
	@rm -rf $(COV_DIR)/data $(COV_DIR)/merged.info
	@mkdir -p $(COV_DIR)/data
	@echo "tb-top-coverage: running the short cases, $(VERIF_JOBS) side by side"
	@TB_TOP_COVERAGE_DIR=$(COV_DIR)/data $(COV_DIR)/Vhavelock_top --jobs $(VERIF_JOBS) \
	  | tee $(COV_DIR)/short.txt | grep --line-buffered -E '^(tb-top-short: )|^[0-9]+ passed' ; \
	tail -1 $(COV_DIR)/short.txt | grep -qE '^[0-9]+ passed, [0-9]+ failed$$' || \
	  { echo "tb-top-coverage: FAIL, the short run did not finish"; exit 1; }
	@if [ "$(COV_FULL)" = 1 ]; then \
	  echo "tb-top-coverage: running the full cases"; \
	  TB_TOP_COVERAGE_DIR=$(COV_DIR)/data $(COV_DIR)/Vhavelock_top --full --jobs $(VERIF_JOBS) \
	    | tee $(COV_DIR)/full.txt | grep --line-buffered -E '^(tb-top-full: )|^[0-9]+ passed'; \
	  tail -1 $(COV_DIR)/full.txt | grep -qE '^[0-9]+ passed, [0-9]+ failed$$' || \
	    { echo "tb-top-coverage: FAIL, the full run did not finish"; exit 1; }; fi
	@missing=0; \
	for test in $$($(COV_DIR)/Vhavelock_top --list) \
	    $$([ "$(COV_FULL)" = 1 ] && $(COV_DIR)/Vhavelock_top --full --list); do \
	  [ -s $(COV_DIR)/data/$$test.dat ] || { echo "tb-top-coverage: no coverage data from $$test"; missing=1; }; \
	done; [ $$missing = 0 ] || { echo "tb-top-coverage: FAIL, a test wrote no coverage data"; exit 1; }
	@echo "tb-top-coverage: merging $$(ls $(COV_DIR)/data | wc -l) data files"
	@verilator_coverage --write $(COV_DIR)/merged.dat --write-info $(COV_DIR)/merged.info \
	  $(COV_DIR)/data/*.dat > $(COV_DIR)/merge.log 2>&1 || \
	  { cat $(COV_DIR)/merge.log; echo "tb-top-coverage: FAIL, verilator_coverage did not merge the data"; exit 1; }
	@awk -v rtl="$(COV_RTL)" -v structural="$$(grep -LwE 'always|initial' $(COV_RTL))" -v exclude="$(COV_EXCLUDE)" -v target=$(COV_TARGET) -v root="$(CURDIR)" \
	  "$$VERIF_COVERAGE_AWK" $(COV_DIR)/merged.info | tee $(COV_DIR)/report.txt; exit $${PIPESTATUS[0]}

# ---------------------------------------------------------------
# Four-state run of the RTL under Icarus

FS_DIR      := $(VERIF_DIR)/fourstate
FS_RTL_ROOT ?= rtl
FS_SOURCES   = $(patsubst rtl/%,$(FS_RTL_ROOT)/%,$(filter rtl/%,$(TB_TOP_RTL))) $(sort $(wildcard tb/prims/*.v))

$(FS_DIR)/fourstate.vvp: $(call hv_stamp,verif-fourstate,$(FS_SOURCES) $(wildcard $(FS_RTL_ROOT)/include/*.vh) \
    tb/fourstate/fourstate_tb.v mk/verif.mk)
	@command -v iverilog > /dev/null || { echo "fourstate: FAIL, iverilog not found"; exit 1; }
	@mkdir -p $(FS_DIR)
	@echo "fourstate: compiling havelock_top from $(FS_RTL_ROOT) with $$(iverilog -V 2>&1 | head -1)"
	@iverilog -g2005 -I $(FS_RTL_ROOT)/include -s fourstate_tb -o $@.tmp tb/fourstate/fourstate_tb.v $(FS_SOURCES) \
	  > $(FS_DIR)/compile.log 2>&1 || { cat $(FS_DIR)/compile.log; echo "fourstate: FAIL, iverilog stopped"; exit 1; }
	@mv $@.tmp $@

fourstate: $(FS_DIR)/fourstate.vvp
	@echo "fourstate: running, log in $(FS_DIR)/run.log"
	@timeout 1800 vvp -n $< | tee $(FS_DIR)/run.log; status=$${PIPESTATUS[0]}; \
	[ $$status = 0 ] || { echo "fourstate: FAIL, vvp ended with status $$status"; exit 1; }; \
	grep -q '^fourstate: PASS' $(FS_DIR)/run.log

# ---------------------------------------------------------------
# Netlist smoke test

NL_DIR     := $(VERIF_DIR)/netlist
NL_HARNESS := tb/top/host_link.cpp tb/top/host_queues.cpp tb/top/rgmii_phy.cpp tb/top/peer.cpp tb/top/frames.cpp
NL_HEADERS := tb/top/host_link.hpp tb/top/host_queues.hpp tb/top/rgmii_phy.hpp tb/top/peer.hpp tb/top/frames.hpp \
              tb/top/network.hpp tb/top/flit.hpp tb/top/host_memory.hpp model/hv_model.hpp
NL_CFLAGS  ?= -O1

# Mapped netlist from the whole-design synthesis
$(NL_DIR)/havelock_netlist.v: $(FLOW_DIR)/havelock.json
	@mkdir -p $(NL_DIR)
	@echo "netlist-smoke: writing the mapped netlist of $<"
	yosys -q -l $(NL_DIR)/write.log -p "read_json $<; write_verilog -noattr $@.tmp"
	@mv $@.tmp $@

# Logic cells come from Yosys's own models, read from its install, and the
# MDIO tristate is left as a generic $_TBUF_ cell of simcells.v. Yosys has
# no behaviour for DP16KD, so tb/netlist supplies it, and tb/prims supplies the
# I/O and clock primitives that Yosys leaves as black boxes.
NL_MODELS := $(sort $(wildcard tb/prims/*.v)) tb/netlist/DP16KD.v

# Check the DP16KD model in every mode that the netlist uses, as width, write
# modes of ports A and B, and output register
NL_RAM_MODES := 9:READBEFOREWRITE:READBEFOREWRITE:NOREG 18:READBEFOREWRITE:READBEFOREWRITE:NOREG \
                18:NORMAL:READBEFOREWRITE:NOREG 36:NORMAL:NORMAL:NOREG 36:NORMAL:NORMAL:OUTREG

$(NL_DIR)/dp16kd.ok: $(call hv_stamp,verif-dp16kd,tb/netlist/DP16KD.v tb/netlist/dp16kd_check.v mk/verif.mk)
	@mkdir -p $(NL_DIR)
	@rm -f $@
	@failed=0; for mode in $(NL_RAM_MODES); do \
	  IFS=: read width mode_a mode_b output <<< "$$mode"; \
	  iverilog -g2012 -s dp16kd_check -o $(NL_DIR)/dp16kd_check.vvp -P dp16kd_check.WIDTH=$$width \
	    -P dp16kd_check.WRITEMODE_A=\"$$mode_a\" -P dp16kd_check.WRITEMODE_B=\"$$mode_b\" \
	    -P dp16kd_check.REGMODE=\"$$output\" tb/netlist/dp16kd_check.v tb/netlist/DP16KD.v && \
	  vvp -n $(NL_DIR)/dp16kd_check.vvp | grep '^dp16kd-check' | tee $(NL_DIR)/dp16kd_check.log; \
	  grep -q '^dp16kd-check: PASS' $(NL_DIR)/dp16kd_check.log || failed=1; \
	done; [ $$failed = 0 ] || { echo "netlist-smoke: FAIL, the DP16KD model check failed"; exit 1; }
	@touch $@

$(NL_DIR)/Vhavelock_top: $(NL_DIR)/havelock_netlist.v $(NL_DIR)/dp16kd.ok \
    $(call hv_stamp,verif-netlist,tb/netlist/netlist_smoke.cpp $(NL_HARNESS) $(NL_HEADERS) $(NL_MODELS) mk/verif.mk) \
    $(CMODEL_DIR)/libhvmodel.a
	@command -v yosys-config > /dev/null || { echo "netlist-smoke: FAIL, yosys-config not found"; exit 1; }
	@cells=$$(yosys-config --datdir)/ecp5; \
	for file in common_sim.vh ccu2c_sim.vh cells_ff.vh cells_io.vh ../simcells.v; do \
	  [ -f $$cells/$$file ] || { echo "netlist-smoke: FAIL, no $$cells/$$file"; exit 1; }; done; \
	for file in $(NL_MODELS); do \
	  name=$$(basename $$file .v); \
	  if cat $$cells/*_sim.vh $$cells/cells_ff.vh $$cells/cells_io.vh | grep -qE "^\s*module\s+$$name\b"; then \
	    echo "netlist-smoke: FAIL, $$name is modelled both by Yosys and in $$file"; exit 1; fi; \
	done; \
	echo "netlist-smoke: verilating the netlist with the cell models of $$cells, log in $(NL_DIR)/build.log"; \
	start=$$(date +%s); \
	verilator --cc --exe --build --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(VERIF_JOBS) \
	  --top-module havelock_top -I$$cells -CFLAGS "-std=c++17 $(NL_CFLAGS) -I$(CURDIR)/tb/top -I$(CURDIR)/model" \
	  -Mdir $(NL_DIR)/obj -o ../Vhavelock_top $$cells/common_sim.vh $$cells/ccu2c_sim.vh $$cells/../simcells.v \
	  $(NL_DIR)/havelock_netlist.v $(NL_MODELS) \
	  $(abspath tb/netlist/netlist_smoke.cpp $(NL_HARNESS) $(CMODEL_DIR)/libhvmodel.a) > $(NL_DIR)/build.log 2>&1 || \
	  { tail -30 $(NL_DIR)/build.log; echo "netlist-smoke: FAIL, the netlist build did not finish"; exit 1; }; \
	echo "netlist-smoke: built in $$(( $$(date +%s) - start )) s"; grep -E "^- Verilator: (Built|Walltime)" $(NL_DIR)/build.log

netlist-smoke: $(NL_DIR)/Vhavelock_top
	@echo "netlist-smoke: running, log in $(NL_DIR)/run.log"
	@start=$$(date +%s); timeout 7200 $(NL_DIR)/Vhavelock_top | tee $(NL_DIR)/run.log; status=$${PIPESTATUS[0]}; \
	echo "netlist-smoke: ran for $$(( $$(date +%s) - start )) s"; \
	tail -1 $(NL_DIR)/run.log | grep -qE '^[0-9]+ passed, 0 failed$$' && [ $$status = 0 ] || \
	  { echo "netlist-smoke: FAIL"; exit 1; }; echo "netlist-smoke: PASS"
