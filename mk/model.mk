MURPHI_SOURCE := model/murphi
MURPHI_BUILD := build/murphi
RUMUR := rumur --colour off
MURPHI_CC := cc -O2 -mcx16 -pthread
MURPHI_SECONDS := 300

# MODEL RUNS
# Each run is a model with one or two constants changed. A clean run must find no error
# within the time limit, and a seeded run must stop on the property named for it. Seeded
# runs use one thread, so that the search order, and with it the trace and the property hit
# first, is the same every time.

record_messages.source := record_messages.m
record_messages.edit :=

record_messages_bad_length.source := record_messages.m
record_messages_bad_length.edit := s/BAD_COPIES: false;/BAD_COPIES: true;/

record_messages_no_twin.source := record_messages.m
record_messages_no_twin.edit := s/BAD_COPIES: false;/BAD_COPIES: true;/; s/BUG: 0;/BUG: 4;/
record_messages_no_twin.expect := valid slots hold their own packet

record_messages_early_done.source := record_messages.m
record_messages_early_done.edit := s/BUG: 0;/BUG: 1;/
record_messages_early_done.expect := valid slots hold their own packet

record_messages_write_order.source := record_messages.m
record_messages_write_order.edit := s/BUG: 0;/BUG: 2;/
record_messages_write_order.expect := valid slots hold their own packet

record_messages_no_stale.source := record_messages.m
record_messages_no_stale.edit := s/BUG: 0;/BUG: 3;/
record_messages_no_stale.expect := window drop at done

receive_pipeline.source := receive_pipeline.m
receive_pipeline.edit :=

receive_pipeline_done_first.source := receive_pipeline.m
receive_pipeline_done_first.edit := s/HEADER_FIRST: true;/HEADER_FIRST: false;/

receive_pipeline_bad_length.source := receive_pipeline.m
receive_pipeline_bad_length.edit := s/BAD_LENGTH: false;/BAD_LENGTH: true;/

receive_pipeline_no_twin.source := receive_pipeline.m
receive_pipeline_no_twin.edit := s/BAD_LENGTH: false;/BAD_LENGTH: true;/; s/BUG: 0;/BUG: 3;/
receive_pipeline_no_twin.expect := slot rewritten with other data while valid

receive_pipeline_done_before_request.source := receive_pipeline.m
receive_pipeline_done_before_request.edit := s/BUG: 0;/BUG: 1;/
receive_pipeline_done_before_request.expect := no valid head under a gap

receive_pipeline_done_before_write.source := receive_pipeline.m
receive_pipeline_done_before_write.edit := s/BUG: 0;/BUG: 2;/
receive_pipeline_done_before_write.expect := valid slots hold their own packet

MURPHI_CLEAN := record_messages record_messages_bad_length receive_pipeline \
  receive_pipeline_done_first receive_pipeline_bad_length
MURPHI_SEEDED := record_messages_no_twin record_messages_early_done \
  record_messages_write_order record_messages_no_stale receive_pipeline_no_twin \
  receive_pipeline_done_before_request receive_pipeline_done_before_write

# BUILD AND RUN
define murphi_build
$(MURPHI_BUILD)/$(1).m: $(MURPHI_SOURCE)/$$($(1).source) mk/model.mk
	mkdir -p $(MURPHI_BUILD)
	sed '$$($(1).edit)' $$< > $$@

$(MURPHI_BUILD)/$(1).c: $(MURPHI_BUILD)/$(1).m
	$(RUMUR) --threads $(if $($(1).expect),1,4) --output $$@ $$<

$(MURPHI_BUILD)/$(1).verifier: $(MURPHI_BUILD)/$(1).c
	$(MURPHI_CC) -o $$@ $$<
endef

$(foreach run,$(MURPHI_CLEAN) $(MURPHI_SEEDED),$(eval $(call murphi_build,$(run))))

$(MURPHI_BUILD)/%.clean: $(MURPHI_BUILD)/%.verifier
	timeout $(MURPHI_SECONDS) $< > $(MURPHI_BUILD)/$*.log 2>&1
	grep -q "No error found" $(MURPHI_BUILD)/$*.log
	grep -E "states, .* rules fired" $(MURPHI_BUILD)/$*.log | tail -1 > $@
	echo "$*: no error, $$(cat $@)"

# The verifier exits 1 on the error it finds. A time-out (124) or a crash is a failure.
$(MURPHI_BUILD)/%.caught: $(MURPHI_BUILD)/%.verifier
	timeout $(MURPHI_SECONDS) $< > $(MURPHI_BUILD)/$*.log 2>&1; test $$? -eq 1
	grep -q "$($*.expect)" $(MURPHI_BUILD)/$*.log
	echo "$($*.expect)" > $@
	echo "$*: caught ($($*.expect))"

.PHONY: model
model: $(MURPHI_CLEAN:%=$(MURPHI_BUILD)/%.clean) $(MURPHI_SEEDED:%=$(MURPHI_BUILD)/%.caught)
