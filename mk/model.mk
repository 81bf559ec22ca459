# Murphi models

MODEL_DIR := $(BUILD)/model
MODELS := transport inbound_pipe hostlink
RUMUR := rumur
RUMUR_FLAGS := --deadlock-detection stuck --colour off
MODEL_CC := cc -O2 -mcx16
MODEL_LIMIT := 300

# Thin the verifier's progress lines so a long run stays readable
MODEL_PROGRESS := awk '/liveness constraints proved/ { next } \
  /states explored/ { if (n++ % 40) next } { print; fflush() }'

.PHONY: model model-faults $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS)) model-faults
	@echo "model: summary"
	@cat $(addprefix $(MODEL_DIR)/,$(addsuffix .pass,$(MODELS)))
	@cat $(MODEL_DIR)/*.caught

$(foreach m,$(MODELS),$(eval MODEL_STAMP_$(m) := $(call hv_stamp,model-$(m),formal/$(m).m mk/model.mk)))

$(foreach m,$(MODELS),$(eval $(MODEL_DIR)/$(m).pass: $(MODEL_STAMP_$(m))))

$(foreach m,$(MODELS),$(eval model-$(m): $(MODEL_DIR)/$(m).pass))

# Check one model: rumur's success message, no error, every cover reached
$(MODEL_DIR)/%.pass:
	@command -v $(RUMUR) >/dev/null || { echo "model-$*: FAIL, $(RUMUR) not found"; exit 1; }
	@command -v $(firstword $(MODEL_CC)) >/dev/null || { echo "model-$*: FAIL, C compiler not found"; exit 1; }
	@command -v stdbuf >/dev/null || { echo "model-$*: FAIL, stdbuf not found"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@rm -f $@
	@echo "model-$*: generating the verifier"
	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_DIR)/$*.c formal/$*.m
	@echo "model-$*: compiling"
	$(MODEL_CC) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@echo "model-$*: checking, limit $(MODEL_LIMIT) s"
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) stdbuf -oL $(MODEL_DIR)/$* 2>&1 | tee $(MODEL_DIR)/$*.log | $(MODEL_PROGRESS); \
	rc=$${PIPESTATUS[0]}; seconds=$$(( $$(date +%s) - start )); \
	log=$(MODEL_DIR)/$*.log; \
	if [ $$rc -eq 124 ]; then echo "model-$*: FAIL, still running after $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$rc -ne 0 ]; then echo "model-$*: FAIL, verifier exit $$rc"; exit 1; fi; \
	if grep -q "error(s) found" $$log || ! tail -n 8 $$log | grep -q "No error found."; then \
	  echo "model-$*: FAIL, no success message"; exit 1; fi; \
	if grep -q "hit 0 times" $$log; then \
	  grep "hit 0 times" $$log; echo "model-$*: FAIL, cover never reached"; exit 1; fi; \
	figures=$$(grep -oE "[0-9]+ states, [0-9]+ rules fired in [0-9]+s" $$log); \
	[ -n "$$figures" ] || { echo "model-$*: FAIL, no state count in the log"; exit 1; }; \
	echo "model-$*: $$figures, $$seconds s wall" > $@.tmp; \
	grep -E "^\s*cover" $$log >> $@.tmp; \
	mv $@.tmp $@; \
	echo "model-$*: PASS, $$figures"

# Planted faults: each switch must produce a counterexample
define model_fault
$(MODEL_DIR)/$(1).caught: FAULT_MODEL := $(2)
$(MODEL_DIR)/$(1).caught: FAULT_FROM := $(3)
$(MODEL_DIR)/$(1).caught: FAULT_TO := $(4)
$(MODEL_DIR)/$(1).caught: FAULT_EXPECT := $(5)
$(MODEL_DIR)/$(1).caught: $(MODEL_STAMP_$(2))
model-faults: $(MODEL_DIR)/$(1).caught
endef

$(eval $(call model_fault,transport-merge-or,transport,MERGE_OR: false,MERGE_OR: true,sender bitmap covers received packets only))
$(eval $(call model_fault,transport-ack-on-change,transport,ACK_ON_CHANGE: false,ACK_ON_CHANGE: true,no error completion while the link stays up))
$(eval $(call model_fault,transport-rto-base,transport,RTO_ALWAYS_BASE: false,RTO_ALWAYS_BASE: true,data packet beyond the grant))
$(eval $(call model_fault,transport-probe-no-rearm,transport,PROBE_NO_REARM: false,PROBE_NO_REARM: true,no error completion while the link stays up))
$(eval $(call model_fault,transport-answer-no-clear,transport,ANSWER_NO_CLEAR: false,ANSWER_NO_CLEAR: true,no error completion while the link stays up))
$(eval $(call model_fault,inbound-bypass-done,inbound_pipe,NM_BYPASS_DONE: true,NM_BYPASS_DONE: false,slot completes at most once))
$(eval $(call model_fault,inbound-bypass-points,inbound_pipe,NM_BYPASS_POINTS: true,NM_BYPASS_POINTS: false,ack decision differs from the sequential update))
$(eval $(call model_fault,hostlink-no-timer,hostlink,NO_REPLAY_TIMER: false,NO_REPLAY_TIMER: true,deadlock))
$(eval $(call model_fault,hostlink-seq-mod,hostlink,SEQ_MOD: 3,SEQ_MOD: 2,transaction out of order))

$(MODEL_DIR)/%.caught:
	@command -v $(RUMUR) >/dev/null || { echo "model-faults: FAIL, $(RUMUR) not found"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@rm -f $@
	@echo "model-faults: $*: setting $(FAULT_TO) in formal/$(FAULT_MODEL).m"
	@sed 's/^  $(FAULT_FROM);$$/  $(FAULT_TO);/' formal/$(FAULT_MODEL).m > $(MODEL_DIR)/$*.m
	@grep -q '^  $(FAULT_TO);$$' $(MODEL_DIR)/$*.m || { echo "model-faults: $*: FAIL, switch $(FAULT_FROM) not found"; exit 1; }
	@$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_DIR)/$*.c $(MODEL_DIR)/$*.m
	@$(MODEL_CC) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@timeout $(MODEL_LIMIT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1; rc=$$?; \
	if [ $$rc -eq 0 ] || [ $$rc -eq 124 ] || ! grep -q "$(FAULT_EXPECT)" $(MODEL_DIR)/$*.log; then \
	  echo "model-faults: $*: FAIL, the planted fault was not caught (exit $$rc)"; exit 1; fi; \
	figures=$$(grep -oE "[0-9]+ states, [0-9]+ rules fired in [0-9]+s" $(MODEL_DIR)/$*.log); \
	echo "model-faults: $*: caught ($(FAULT_EXPECT)) after $$figures" | tee $@
