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
