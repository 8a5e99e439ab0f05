# ============================================================================
# Makefile : Murphi models of buffer management and append
# ============================================================================

BUILD   ?= $(abspath ../build/model)
THREADS ?= 3

export BUILD THREADS

MESSAGE_FAULTS := 1 2 3 4 5 6
APPEND_FAULTS  := 1 2 3 4 5

.PHONY: all faults erb_messages erb_append rumur clean

# One verifier at a time keeps the run to THREADS cores.
.NOTPARALLEL:

all: erb_messages erb_append

erb_messages erb_append: rumur
	./check.sh $@ 0

# Each fault breaks one rule, and its run must end in an error.
faults: rumur
	for fault in $(MESSAGE_FAULTS); do ./check.sh erb_messages $$fault || exit 1; done
	for fault in $(APPEND_FAULTS); do ./check.sh erb_append $$fault || exit 1; done

rumur:
	@command -v rumur > /dev/null || apt-get install -y rumur \
	  || (apt-get update && apt-get install -y rumur)

clean:
	rm -rf $(BUILD)
