# Protocol models

MODEL_BUILD := $(BUILD)/model
MODEL_SOURCE := model/murphi
MODEL_THREADS := 2
MODEL_SECONDS := 300

# Generate, compile and run one configuration: run name, model, constant
# overrides (NAME=VALUE), and the errors (an extended regular expression) of
# which the run must report one, if any. A run that times out, fails to build
# or misses a cover fails. Runs that must fail use one thread, so that they
# give the same trace every time.
define model_run
	@mkdir -p $(MODEL_BUILD)
	@echo "model $(1): $(2).m $(3)"
	@sed -e '' $(foreach c,$(3),-e 's/^  $(firstword $(subst =, ,$(c))): .*;/  $(subst =,: ,$(c));/') \
	  $(MODEL_SOURCE)/$(2).m > $(MODEL_BUILD)/$(1).m
	@for c in $(3); do \
	  grep -q "^  $${c/=/: };" $(MODEL_BUILD)/$(1).m || { echo "model $(1): FAIL, constant $$c not found"; exit 1; }; \
	done
	@rumur --quiet --threads $(if $(4),1,$(MODEL_THREADS)) --deadlock-detection stuck \
	  --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@echo "model $(1): checking, log in $(MODEL_BUILD)/$(1).log"
	@expect='$(4)'; start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$(1).log | tail -1); \
	found=$$( { grep -A2 'error trace for the error' $(MODEL_BUILD)/$(1).log | tail -1; \
	  grep 'not hit' $(MODEL_BUILD)/$(1).log; } | sed 's/^[[:space:]]*//' | paste -sd ';' ); \
	if [ $$status = 124 ]; then \
	  echo "model $(1): FAIL, still running after $(MODEL_SECONDS) s"; exit 1; \
	elif [ -z "$$expect" ] && [ $$status = 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	  echo "model $(1): PASS, $$states in $$seconds s"; \
	elif [ -n "$$expect" ] && [ $$status != 0 ] && grep -qE "$$expect" $(MODEL_BUILD)/$(1).log; then \
	  echo "model $(1): PASS, found as expected: $$found ($$states in $$seconds s)"; \
	else \
	  echo "model $(1): FAIL, exit $$status: $${found:-no error reported} ($$states in $$seconds s)"; exit 1; \
	fi
endef

MODEL_CHECKS := messages messages-window3 pipeline pipeline-restart pipeline-slots4 pipeline-streams3
MODEL_VARIANTS := messages-no-drop-term messages-drop-since-release messages-zero-count \
  pipeline-no-forward pipeline-restart-no-forward pipeline-small-buffer pipeline-no-spare

.PHONY: model model-variants $(addprefix model-,$(MODEL_CHECKS) $(MODEL_VARIANTS))

model: $(addprefix model-,$(MODEL_CHECKS))

model-variants: $(addprefix model-,$(MODEL_VARIANTS))

# Checks of the design's rules

model-messages:
	$(call model_run,messages,messages,,)

model-messages-window3:
	$(call model_run,messages-window3,messages,STREAM_COUNT=1 SLOTS=3 MESSAGES=7,)

model-pipeline:
	$(call model_run,pipeline,slice_pipeline,RESTARTS=0,)

model-pipeline-restart:
	$(call model_run,pipeline-restart,slice_pipeline,DRAIN_CHECK=0,)

model-pipeline-slots4:
	$(call model_run,pipeline-slots4,slice_pipeline,SLOTS=4 MESSAGES=5 RESTARTS=0 DRAIN_CHECK=0,)

model-pipeline-streams3:
	$(call model_run,pipeline-streams3,slice_pipeline,STREAM_COUNT=3 MESSAGES=3 BUFFER=4 STOP=2 RESTARTS=0 DRAIN_CHECK=0,)

# Earlier or weaker rules, each of which must fail

model-messages-no-drop-term:
	$(call model_run,messages-no-drop-term,messages,STREAM_COUNT=1 GAP_RULE=0 NETWORK_LOSS=0 RESTARTS=0,invariant "no stream is stuck" failed)

model-messages-drop-since-release:
	$(call model_run,messages-drop-since-release,messages,STREAM_COUNT=1 GAP_RULE=1 NETWORK_LOSS=0 RESTARTS=0,invariant "no stream is stuck" failed)

model-messages-zero-count:
	$(call model_run,messages-zero-count,messages,WITHDRAW_FILLED=0,request with a count of zero)

model-pipeline-no-forward:
	$(call model_run,pipeline-no-forward,slice_pipeline,FORWARD=0 RESTARTS=0,an insert lands on a valid slot)

model-pipeline-restart-no-forward:
	$(call model_run,pipeline-restart-no-forward,slice_pipeline,RESTART_FORWARD=0 DRAIN_CHECK=0,a release reads another message|head_ready matches the head slot)

model-pipeline-small-buffer:
	$(call model_run,pipeline-small-buffer,slice_pipeline,STREAM_COUNT=3 MESSAGES=3 BUFFER=2 STOP=3 RESTARTS=0 DRAIN_CHECK=0,the write buffer overflows)

model-pipeline-no-spare:
	$(call model_run,pipeline-no-spare,slice_pipeline,STREAM_COUNT=3 MESSAGES=3 BUFFER=2 STOP=2 RESTARTS=0 DRAIN_CHECK=0,the write buffer overflows)

# One configuration given on the command line, for example
# make model-custom MODEL_FILE=slice_pipeline MODEL_SET="FORWARD=1 RESTARTS=0"
MODEL_FILE ?= slice_pipeline
MODEL_SET ?=

.PHONY: model-custom

model-custom:
	$(call model_run,custom,$(MODEL_FILE),$(MODEL_SET),)
