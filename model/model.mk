# MURPHI MODELS
MODEL_NAMES := bank_pipeline apb_bridge
MODEL_SOURCES := $(MODEL_NAMES:%=build/model/%.c)
MODEL_CHECKERS := $(MODEL_NAMES:%=build/model/%)
MODEL_LOGS := $(MODEL_NAMES:%=build/model/%.log)

$(MODEL_SOURCES): build/model/%.c: model/%.m | build
	mkdir -p $(@D)
	rumur --threads 2 --deadlock-detection stuck --output $@ $<

$(MODEL_CHECKERS): build/model/%: build/model/%.c
	gcc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# A checker that reaches five minutes is stopped and the run fails, since each model is sized to finish
# well inside that.
$(MODEL_LOGS): build/model/%.log: build/model/%
	timeout 300 ./$< > $@.part
	grep -q "No error found" $@.part
	grep "states, .* rules fired" $@.part
	mv $@.part $@

model: $(MODEL_LOGS)
