BUILD ?= ../build/h_model
MODELS := ownership ordering

RUMUR := rumur
RUMUR_FLAGS := --deadlock-detection stuck --threads 4
CC := cc
CFLAGS := -O2 -mcx16 -pthread

.PHONY: all clean $(MODELS)
.DELETE_ON_ERROR:
.SECONDARY:

all: $(MODELS)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "FAIL $*: $(RUMUR) is not installed (Debian package rumur)"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# a verifier that stops early or prints no verdict counts as a failure
$(MODELS): %: $(BUILD)/%.bin
	@start=$$(date +%s); \
	$< > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -v 'states explored in\|liveness constraints proved' $(BUILD)/$*.log | tail -n 12; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  echo "FAIL $*: exit status $$status, see $(BUILD)/$*.log"; exit 1; \
	fi; \
	echo "PASS $*: $$((end - start)) s"

clean:
	rm -f $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.bin) $(MODELS:%=$(BUILD)/%.log)
