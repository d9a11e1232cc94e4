# ---------------------------------------------------------------------------
# Makefile
# Generate, build and run the Murphi protocol checkers
# ---------------------------------------------------------------------------

RUMUR    ?= rumur
CC       ?= cc
CFLAGS   ?= -O2 -mcx16
THREADS  ?= 4
TIME_OUT ?= 300
BUILD    ?= ../build/model

MODELS   := ordering window_pipe lending

# ===========================================================================
# Targets
# ===========================================================================

.PHONY: all clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

# A deadlock is a state with no rule left to fire. Both models keep a rule
# enabled until traffic has drained, so this is the only deadlock mode that
# reports real faults.
$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --pack-state off \
	  --colour off --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The checker exits non-zero on any error and timeout gives 124, so both
# fail the target. A run that ends without its verdict line fails as well.
$(BUILD)/%.log: $(BUILD)/%.bin
	@rm -f $@
	@echo "checking $*"
	@if timeout $(TIME_OUT) $< > $@.run 2>&1 \
	    && grep -q "No error found" $@.run; then \
	  mv $@.run $@; \
	  grep "rules fired in" $@ | tail -1 | sed 's/^[[:space:]]*/  $*: /'; \
	else \
	  status=$$?; \
	  grep -v "^[[:space:]]*thread" $@.run | tail -40; \
	  echo "$*: FAILED (status $$status, full output in $@.run)"; \
	  exit 1; \
	fi

clean:
	rm -rf $(BUILD)
