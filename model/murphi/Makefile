# Murphi models of the scheduling and suspend protocol

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16
BUILD := ../../build/model
MODELS := nce_msgs nce_pick

.PHONY: all clean $(MODELS:%=run-%)

# Each verifier takes THREADS threads, so the models run one at a time.
.NOTPARALLEL:

all: $(MODELS:%=run-%)
	@for m in $(MODELS); do \
	  printf '%-9s %s\n' $$m "$$(grep -E 'states, [0-9]+ rules fired' $(BUILD)/$$m.log | sed 's/^[[:space:]]*//')"; \
	done

$(BUILD):
	mkdir -p $@

$(MODELS:%=$(BUILD)/%.c): $(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --colour off --output $@ $<

$(MODELS:%=$(BUILD)/%): $(BUILD)/%: $(BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on an error or a deadlock. The summary line
# is checked as well, so that a verifier killed early never passes.
$(MODELS:%=run-%): run-%: $(BUILD)/%
	@echo "checking $*"
	@$(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  sed -n '/error trace/,$$p' $(BUILD)/$*.log | head -n 400; \
	  echo "$*: model check failed (exit $$status), see $(BUILD)/$*.log"; \
	  exit 1; \
	fi

clean:
	rm -f $(MODELS:%=$(BUILD)/%) $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.log)
