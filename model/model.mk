# Murphi models (make model), run outside CI, and the random nest comparison (make nests)

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(if $(BUILD),$(BUILD)/model,/var/cache/pvd-build/model)
MODEL_NAMES := lanes engine
MODEL_TIMEOUT ?= 300
MODEL_RUMUR = rumur --threads 2 --deadlock-detection stuck --output
MODEL_CC = cc -std=gnu11 -O2 -mcx16

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass) $(MODEL_NAMES:%=$(MODEL_BUILD)/%.broken)

# each model must finish without an error inside the timeout
$(MODEL_BUILD)/%.pass: $(MODEL_DIR)/%.m
	mkdir -p $(@D)
	$(MODEL_RUMUR) $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 40 $(MODEL_BUILD)/$*.log; echo "model $* failed or did not finish"; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep -A 2 "State Space Explored" $(MODEL_BUILD)/$*.log | tail -n 1
	touch $@

# the same model with its BROKEN_ constants set must find an error
$(MODEL_BUILD)/%.broken: $(MODEL_DIR)/%.m
	mkdir -p $(@D)
	sed -e 's/^\(  BROKEN_[A-Z]*\): false;/\1: true;/' $< > $(MODEL_BUILD)/$*_broken.m
	grep -q "^  BROKEN_[A-Z]*: true;" $(MODEL_BUILD)/$*_broken.m
	$(MODEL_RUMUR) $(MODEL_BUILD)/$*_broken.c $(MODEL_BUILD)/$*_broken.m
	$(MODEL_CC) -o $(MODEL_BUILD)/$*_broken $(MODEL_BUILD)/$*_broken.c -lpthread
	if timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$*_broken > $(MODEL_BUILD)/$*_broken.log 2>&1; then echo "model $* passed with a broken rule"; exit 1; fi
	grep -q "error(s) found" $(MODEL_BUILD)/$*_broken.log
	grep -m 1 -A 2 "error trace for the error" $(MODEL_BUILD)/$*_broken.log | tail -n 1
	touch $@

# Random loop nests through the engine unit against the model (make nests).
# The second run gives nest 0 the opposite model verdict and must fail.
NESTS_SEED ?= 1
NESTS_COUNT ?= 300
NESTS_WORK = $(MODEL_BUILD)/nests
NESTS_RUN = python3 $(MODEL_DIR)/nests.py --seed $(NESTS_SEED) --count $(NESTS_COUNT) --work $(NESTS_WORK)

.PHONY: nests
nests:
	python3 $(MODEL_DIR)/test_model.py
	$(NESTS_RUN)
	if $(NESTS_RUN) --wrong-verdict 0 > $(NESTS_WORK)/broken.log 2>&1; then cat $(NESTS_WORK)/broken.log; echo "nest comparison passed with a wrong model verdict"; exit 1; fi
	grep -m 1 "^DISAGREE nest 0 " $(NESTS_WORK)/broken.log
	grep -q "^FAIL 1 disagreements" $(NESTS_WORK)/broken.log

# Review findings on the lane model. Without the arm check (or with the
# overflow toggle) each finding's counterexample must come back, and two
# overruns must pass with the Gray count of dropped words.
FINDINGS_FAIL := r7_toggle r8_lock r8_overflow r9_start r9_abort
FINDING_r7_count    := FAULTS=2 BAD_WORDS=false LANE_RESETS=false ABORTS=0 LENGTH0=4 MAXLENGTH=4
FINDING_r7_toggle   := $(FINDING_r7_count) OVERFLOW_TOGGLE=true
FINDING_r8_lock     := ARM_CHECK=false SOURCE_WAITS_FOR_LOCK=true OVERRUNS=false ABORTS=0
FINDING_r8_overflow := ARM_CHECK=false SOURCE_WAITS_FOR_LOCK=true BAD_WORDS=false LANE_RESETS=false ABORTS=0
FINDING_r9_start    := ARM_CHECK=false FAULTS=0 ABORTS=0
FINDING_r9_abort    := ARM_CHECK=false SOURCE_WAITS_FOR_LOCK=true FAULTS=0

.PHONY: model-findings
model-findings: $(MODEL_BUILD)/finding_r7_count.pass $(FINDINGS_FAIL:%=$(MODEL_BUILD)/finding_%.found)

$(MODEL_BUILD)/finding_%.m: $(MODEL_DIR)/lanes.m
	mkdir -p $(@D)
	sed $(foreach s,$(FINDING_$*),-e 's/^  $(word 1,$(subst =, ,$(s))): [^;]*;/  $(word 1,$(subst =, ,$(s))): $(word 2,$(subst =, ,$(s)));/') $< > $@
	for s in $(FINDING_$*); do grep -q "^  $$(echo $$s | sed 's/=/: /');" $@ || { echo "$$s not set in $@"; exit 1; }; done

$(MODEL_BUILD)/finding_%.pass: $(MODEL_BUILD)/finding_%.m
	$(MODEL_RUMUR) $(MODEL_BUILD)/finding_$*.c $<
	$(MODEL_CC) -o $(MODEL_BUILD)/finding_$* $(MODEL_BUILD)/finding_$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/finding_$* > $(MODEL_BUILD)/finding_$*.log 2>&1 || { tail -n 40 $(MODEL_BUILD)/finding_$*.log; echo "finding $* failed or did not finish"; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/finding_$*.log
	grep -A 2 "State Space Explored" $(MODEL_BUILD)/finding_$*.log | tail -n 1
	touch $@

$(MODEL_BUILD)/finding_%.found: $(MODEL_BUILD)/finding_%.m
	$(MODEL_RUMUR) $(MODEL_BUILD)/finding_$*.c $<
	$(MODEL_CC) -o $(MODEL_BUILD)/finding_$* $(MODEL_BUILD)/finding_$*.c -lpthread
	if timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/finding_$* > $(MODEL_BUILD)/finding_$*.log 2>&1; then echo "finding $* not found again"; exit 1; fi
	grep -q "error(s) found" $(MODEL_BUILD)/finding_$*.log
	grep -m 1 -A 2 "error trace for the error" $(MODEL_BUILD)/finding_$*.log | tail -n 1
	touch $@
