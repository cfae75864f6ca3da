BUILD := ../build/model
MODELS := merge hist

RUMUR := rumur
RUMUR_FLAGS := --threads 4 --pack-state off --value-type int16_t \
	--deadlock-detection stuck --set-capacity 268435456
CFLAGS := -std=c11 -O2 -mcx16
LIMIT := 300

.PHONY: all clean $(MODELS)
.SECONDARY:

all: $(MODELS)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m Makefile | $(BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found, install the Debian package rumur"; exit 1; }
	$(RUMUR) --quiet $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run fails on any error, on a case that is never reached, or on the time limit.
$(MODELS): %: $(BUILD)/%
	@status=0; timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$@: did not finish within $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$@.log; then \
		sed -n '/error trace for the error/,$$p' $(BUILD)/$@.log | grep -v Undefined | head -n 80; \
		grep 'not hit' $(BUILD)/$@.log; \
		echo "$@: FAILED, see $(BUILD)/$@.log"; exit 1; fi; \
	echo "$@: $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(BUILD)/$@.log), no error"

clean:
	rm -rf $(BUILD)
