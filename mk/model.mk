# Protocol models (Murphi, checked with rumur), run outside CI

MODEL_DIR := build/model
MODELS := release messages
MODEL_TIME := 300
MODEL_THREADS := 4

.PHONY: model
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .ok,$(MODELS)))

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# rumur's verifier exits non-zero on any error; timeout turns a long run into a failure
$(MODEL_DIR)/%.ok: $(MODEL_DIR)/%.bin
	rm -f $@
	timeout $(MODEL_TIME) ./$< --threads $(MODEL_THREADS) --trace-format human > $(MODEL_DIR)/$*.log 2>&1 || \
	  { tail -n 40 $(MODEL_DIR)/$*.log; echo "model $*: FAIL, see $(MODEL_DIR)/$*.log"; exit 1; }
	grep -q "No error found" $(MODEL_DIR)/$*.log
	tail -n 4 $(MODEL_DIR)/$*.log
	touch $@
