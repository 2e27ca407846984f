# ----------------------------------------------------------------------------
# protocol.mk  Model checks of the tile cache protocol
# ----------------------------------------------------------------------------

MODEL_BUILD := build/cache/model
MODELS      := fill_crossing tag_pipeline
MODEL_THREADS ?= 4

.PHONY: model $(MODELS:%=model-%)

model: $(MODELS:%=model-%)

# Each verifier must finish within five minutes on four threads.
$(MODELS:%=model-%): model-%: model/protocol/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $<
	gcc -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout 300 $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || (tail -60 $(MODEL_BUILD)/$*.log; exit 1)
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep "states, " $(MODEL_BUILD)/$*.log | tail -1
