# PROTOCOL MODELS
MODEL_DIR := build/model
MODEL_SRC := model/murphi
MODEL_SECONDS := 300
MODEL_JOBS := 4

# The message model fits full packets and the RTL's queue of four only
# without time ticks, so that case is a second run.
MODEL_FULL_PACKETS := -e 's/QUEUE_DEPTH: 2; /QUEUE_DEPTH: 4; /' \
                      -e 's/MAX_RECORDS: 2; /MAX_RECORDS: 3; /' \
                      -e 's/TIME_TICKS: true;/TIME_TICKS: false;/'

# name, source, sed arguments, message expected in the log
# Each sed edit must change exactly one line of the source.
define model_run
	@echo "model $(1)"
	@$(if $(strip $(3)),sed $(3),cat) $(MODEL_SRC)/$(2).m > $(MODEL_DIR)/$(1).m
	@changed=$$(diff $(MODEL_SRC)/$(2).m $(MODEL_DIR)/$(1).m | grep -c '^>'); \
	if [ $$changed -ne $(words $(filter -e,$(3))) ]; then \
	  echo "model $(1): FAIL, $$changed lines changed by $(words $(filter -e,$(3))) edits"; exit 1; \
	fi
	@rumur --threads 2 --colour off --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	@gcc -O2 -mcx16 -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	@start=$$(date +%s); status=0; \
	timeout $(MODEL_SECONDS) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model $(1): FAIL, ran past $(MODEL_SECONDS) s"; exit 1; \
	fi; \
	grep -E 'states, .* rules fired' $(MODEL_DIR)/$(1).log; \
	echo "model $(1): $$(( $$(date +%s) - start )) s in all"; \
	$(if $(4),$(call model_caught,$(1),$(4)),$(call model_passed,$(1)))
endef

model_passed = \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$(1).log; then \
	  grep -A2 'error trace for' $(MODEL_DIR)/$(1).log; \
	  echo "model $(1): FAIL, see $(MODEL_DIR)/$(1).log"; exit 1; \
	fi; \
	echo "model $(1): PASS"

model_caught = \
	if [ $$status -eq 0 ] || ! grep -qF '$(2)' $(MODEL_DIR)/$(1).log; then \
	  echo 'model $(1): FAIL, seeded error not caught as $(2)'; exit 1; \
	fi; \
	echo "model $(1): caught as expected"

seeded = -e 's/^  FAULT: 0;/  FAULT: $(1);/'

.PHONY: model model-messages model-pipeline model-seeded

# Runs of two threads each, four at a time
model:
	@$(MAKE) --no-print-directory --keep-going -j$(MODEL_JOBS) --output-sync=target \
	  model-messages model-pipeline model-seeded

$(MODEL_DIR):
	mkdir -p $@

model-messages: model-alloc_messages model-alloc_messages_full
model-pipeline: model-alloc_pipeline
model-seeded: $(addprefix model-messages_fault,1 2 3 4) $(addprefix model-pipeline_fault,1 2 3 4)

.PHONY: model-alloc_messages model-alloc_messages_full model-alloc_pipeline
.PHONY: $(addprefix model-messages_fault,1 2 3 4) $(addprefix model-pipeline_fault,1 2 3 4)

model-alloc_messages: | $(MODEL_DIR)
	$(call model_run,alloc_messages,alloc_messages,,)

model-alloc_messages_full: | $(MODEL_DIR)
	$(call model_run,alloc_messages_full,alloc_messages,$(MODEL_FULL_PACKETS),)

model-alloc_pipeline: | $(MODEL_DIR)
	$(call model_run,alloc_pipeline,alloc_pipeline,,)

# Each seeded error must be caught by the check named here.
model-messages_fault1: | $(MODEL_DIR)
	$(call model_run,messages_fault1,alloc_messages,$(call seeded,1),header before the previous check byte of its FIFO)

model-messages_fault2: | $(MODEL_DIR)
	$(call model_run,messages_fault2,alloc_messages,$(call seeded,2),pop of an empty queue)

model-messages_fault3: | $(MODEL_DIR)
	$(call model_run,messages_fault3,alloc_messages,$(call seeded,3),liveness property "every record leaves and every link goes idle" violated)

model-messages_fault4: | $(MODEL_DIR)
	$(call model_run,messages_fault4,alloc_messages,$(call seeded,4),invariant "a link holding a FIFO owns it" failed)

model-pipeline_fault1: | $(MODEL_DIR)
	$(call model_run,pipeline_fault1,alloc_pipeline,$(call seeded,1),header before the previous check byte of its FIFO)

model-pipeline_fault2: | $(MODEL_DIR)
	$(call model_run,pipeline_fault2,alloc_pipeline,$(call seeded,2),invariant "credits and queue places agree" failed)

model-pipeline_fault3: | $(MODEL_DIR)
	$(call model_run,pipeline_fault3,alloc_pipeline,$(call seeded,3),invariant "records never wait without moving for more than the stall limit" failed)

model-pipeline_fault4: | $(MODEL_DIR)
	$(call model_run,pipeline_fault4,alloc_pipeline,$(call seeded,4),invariant "a link holding a FIFO owns it" failed)
