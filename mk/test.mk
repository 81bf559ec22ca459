# CI test set

# lint of every unit and the I/O ring, with the pin plan check
TEST_LINT   := ioring-lint port-lint inbound-lint outbound-lint hostlink-lint lookup-lint timer-lint sched-lint \
               mover-lint host-lint top-lint
# reference model, scenarios, primitive models and unit benches
TEST_MODEL  := cmodel-test cmodel-scenarios prims-test tb-top-selftest hostlink-loop-test inbound-test \
               lookup-test sched-test port-test outbound-test tb-top-short
# synthesis of every unit with its cell checks
TEST_SYNTH  := port-synth inbound-synth outbound-synth hostlink-synth mover-synth host-synth flow-check-test fourstate
# planted faults, each against the check that must catch it
TEST_FAULTS := mutants
# whole design, synthesized and packed for the device beside the rest
TEST_WHOLE  := synth pack-check

.PHONY: test lint mutants
lint: $(TEST_LINT)

mutants:
	python3 scripts/mutants/run.py

# Run each target of $(2) in turn, counting into the shell's total, failed
# and failures, and label every line with $(1)
hv_run_checks = for target in $(2); do \
	  total=$$((total + 1)); start=$$(date +%s); \
	  echo "$(1): $$target"; \
	  if $(MAKE) --no-print-directory $$target; then \
	    echo "$(1): $$target passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$target"; \
	    echo "$(1): $$target FAILED"; \
	  fi; \
	done;

test:
	@mkdir -p $(BUILD)/test
	@rm -f $(BUILD)/test/whole.rc $(BUILD)/test/whole.log
	@echo "test: whole-design synthesis and pack started beside the other checks"
	@( $(MAKE) --no-print-directory $(TEST_WHOLE) > $(BUILD)/test/whole.log 2>&1; echo $$? > $(BUILD)/test/whole.rc ) & \
	set -e; total=0; failed=0; failures=""; \
	$(call hv_run_checks,test,$(TEST_LINT) $(TEST_MODEL) $(TEST_SYNTH) $(TEST_FAULTS)) \
	echo "test: waiting for the whole-design synthesis and pack"; \
	wait; \
	total=$$((total + 1)); tail -n 25 $(BUILD)/test/whole.log; \
	if [ "$$(cat $(BUILD)/test/whole.rc 2>/dev/null)" = 0 ]; then \
	  echo "test: $(TEST_WHOLE) passed"; \
	else \
	  failed=$$((failed + 1)); failures="$$failures whole-design"; echo "test: $(TEST_WHOLE) FAILED"; \
	fi; \
	echo "test: failed:$${failures:- none}"; \
	echo "$$((total - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Full-size runs outside CI: every seed of the whole design with its crossing
# and hold checks, the full-length bench, coverage, the netlist smoke test,
# the four-state run and the model's goodput and fill runs
FULL_CHECKS := full-flow tb-top-full tb-top-coverage netlist-smoke fourstate cmodel-goodput cmodel-fill

.PHONY: full
full:
	@total=0; failed=0; failures=""; \
	$(call hv_run_checks,full,$(FULL_CHECKS)) \
	echo "full: failed:$${failures:- none}"; \
	echo "$$((total - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]
