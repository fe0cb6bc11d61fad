# ============================================================================
# Makefile  Murphi protocol models
# ============================================================================

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MODELS  := $(ROOT)/model/murphi
BUILD   := $(ROOT)/build/murphi

RUMUR   := rumur
CC      := cc
CFLAGS  := -std=c11 -O2 -mcx16
THREADS := 4

# ============================================================================
# Verifier build and run
# ============================================================================

# $(1) run name, $(2) model, $(3) FAULT, $(4) LOAD, $(5) threads
define build
	mkdir -p $(BUILD)
	sed -e 's/^\(  FAULT *: *\)0;/\1$(3);/' -e 's/^\(  LOAD *: *\)0;/\1$(4);/' \
	    $(MODELS)/$(2).m > $(BUILD)/$(1).m
	$(RUMUR) --quiet --deadlock-detection stuck --threads $(5) \
	    --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
endef

# The verifier exits with 1 on an error, so a correct model fails make.
define pass
	$(call build,$(1),$(2),0,$(3),$(THREADS))
	cd $(BUILD) && ./$(1) > $(1).log 2>&1 || { tail -40 $(1).log; exit 1; }
	grep -A3 "State Space Explored" $(BUILD)/$(1).log
endef

# A fault variant must fail, and with the error it was kept for.  One thread
# gives the shortest trace.
define fail
	$(call build,$(1),$(2),$(3),$(4),$(5))
	cd $(BUILD) && ! ./$(1) > $(1).log 2>&1
	grep -q "$(6)" $(BUILD)/$(1).log || { tail -40 $(BUILD)/$(1).log; exit 1; }
	@echo "$(1): expected failure, $(6)"
endef

# ============================================================================
# Targets
# ============================================================================

.PHONY: model pass faults messages pipeline_load0 pipeline_load1

model: pass faults

pass: messages pipeline_load0 pipeline_load1

messages:
	$(call pass,messages,bargello_messages,0)

pipeline_load0:
	$(call pass,pipeline_load0,bargello_pipeline,0)

pipeline_load1:
	$(call pass,pipeline_load1,bargello_pipeline,1)

faults:
	$(call fail,messages_release_at_pop,bargello_messages,1,0,1,stripe written into a stripe slot still in use)
	$(call fail,messages_no_pointer_reset,bargello_messages,2,0,1,stripe misses a cell below its count)
	$(call fail,messages_snapshot_count,bargello_messages,3,0,1,count used is not the stripe's own)
	$(call fail,messages_lost_credit,bargello_messages,4,0,1,deadlock)
	$(call fail,pipeline_capture_late,bargello_pipeline,1,0,1,flow holds cells but none in plane 0)
	$(call fail,pipeline_pop_at_end,bargello_pipeline,2,0,1,count used is not the stripe's own)
	$(call fail,pipeline_no_skid,bargello_pipeline,3,1,$(THREADS),count not in the tile when its stripe can start)
