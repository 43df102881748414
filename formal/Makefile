# Murphi models of the slice protocol and update pipeline, checked with rumur

BUILD ?= $(abspath $(CURDIR)/../build/formal)
THREADS ?= 4
TIME_LIMIT ?= 300
export THREADS TIME_LIMIT

MODELS := rtd_messages rtd_pipeline
MESSAGES_MUTANTS := 1 2 3 4 5
PIPELINE_MUTANTS := 1 2 3 4 5

.PHONY: model model-mutant clean

model:
	@status=0; \
	for model in $(MODELS); do \
	  sh ./run_model.sh $$model 0 pass $(BUILD) || status=1; \
	done; \
	exit $$status

# every variant must end in an error trace
model-mutant:
	@status=0; \
	for mutant in $(MESSAGES_MUTANTS); do \
	  sh ./run_model.sh rtd_messages $$mutant fail $(BUILD) || status=1; \
	done; \
	for mutant in $(PIPELINE_MUTANTS); do \
	  sh ./run_model.sh rtd_pipeline $$mutant fail $(BUILD) || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)
