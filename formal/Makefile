# Model checking

RUN   := ./run_model.sh
CASES := ../tests/cases/formal
BUILD := $(or $(FORMAL_BUILD),../build/formal)

.PHONY: all pipeline message message_reorder mutants \
        pipeline_no_s2_forward pipeline_no_s3_forward pipeline_no_write_forward \
        pipeline_no_service_stall \
        message_early_tail message_no_syn_sent_rst message_no_reserve \
        message_walk_acknowledged_header

all: pipeline message message_reorder

# Set MUTATION=n on the command line to check a mutant by hand
MUTATION ?= 0

pipeline:
	$(RUN) pipeline pipeline.m MUTATION=$(MUTATION)

message:
	$(RUN) message message.m MUTATION=$(MUTATION)

# Let two segments overtake each other, without an engine reset
message_reorder:
	$(RUN) message_reorder message.m MUTATION=$(MUTATION) DOWN_SLOTS=2 \
	  BOARD_RESETS=0 --no-cover --no-liveness

mutants: pipeline_no_s2_forward pipeline_no_s3_forward \
         pipeline_no_write_forward pipeline_no_service_stall message_early_tail \
         message_no_syn_sent_rst message_no_reserve \
         message_walk_acknowledged_header

pipeline_no_s2_forward:
	$(RUN) $@ pipeline.m MUTATION=1 --expect-fail --threads 1 --trace $(CASES)/$@.trace

pipeline_no_s3_forward:
	$(RUN) $@ pipeline.m MUTATION=2 --expect-fail --threads 1 --trace $(CASES)/$@.trace

pipeline_no_write_forward:
	$(RUN) $@ pipeline.m MUTATION=3 --expect-fail --threads 1 --trace $(CASES)/$@.trace

# Keep this trace with the build, because the engine testbench cannot issue
# a service event on a chosen cycle
pipeline_no_service_stall:
	$(RUN) $@ pipeline.m MUTATION=4 --expect-fail --threads 1 --trace $(BUILD)/$@.trace

message_early_tail:
	$(RUN) $@ message.m MUTATION=1 --no-cover --expect-fail --threads 1 --trace $(CASES)/$@.trace

message_no_syn_sent_rst:
	$(RUN) $@ message.m MUTATION=2 --no-cover --expect-fail --threads 1 --trace $(CASES)/$@.trace

message_no_reserve:
	$(RUN) $@ message.m MUTATION=3 --no-cover --expect-fail --threads 1 --trace $(CASES)/$@.trace

message_walk_acknowledged_header:
	$(RUN) $@ message.m MUTATION=4 --no-cover --expect-fail --threads 1 --trace $(CASES)/$@.trace
