# Protocol models, run outside CI

MODEL_BUILD ?= $(BUILD)/model
MODEL_TIME_LIMIT ?= 300
MODEL_RUN = MODEL_BUILD=$(MODEL_BUILD) MODEL_TIME_LIMIT=$(MODEL_TIME_LIMIT) model/run_model.sh

.PHONY: model model-messages model-pipeline

model: model-messages model-pipeline

# Each seeded fault must stop the checker on its own error.
model-messages:
	$(MODEL_RUN) dfu_messages 0
	$(MODEL_RUN) dfu_messages 1 "MISS on an installed line whose tag is intact"
	$(MODEL_RUN) dfu_messages 2 "install evicts a line that a live entry depends on"
	$(MODEL_RUN) dfu_messages 3 "fill for a free entry"

model-pipeline:
	$(MODEL_RUN) dfu_pipeline 0
	$(MODEL_RUN) dfu_pipeline 1 "MISS on an installed line whose tag is intact"
	$(MODEL_RUN) dfu_pipeline 2 "deadlock"
	$(MODEL_RUN) dfu_pipeline 3 "counts match the slots and the bank"
	$(MODEL_RUN) dfu_pipeline 4 "deadlock"
