MODEL_DIR := build/murphi
MODEL_THREADS := 2
MODEL_RUN := murphi/run_model.sh

.PHONY: model model-tools model-messages model-pipeline

model: model-messages model-pipeline

model-messages model-pipeline: model-tools

model-tools:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

# counterexample runs use one thread, so the search is breadth first and the
# trace is a shortest one
model-messages:
	$(MODEL_RUN) murphi/dbc_messages.m $(MODEL_DIR)/messages $(MODEL_THREADS) pass
	$(MODEL_RUN) murphi/dbc_messages.m $(MODEL_DIR)/messages_marker_on_arrival 1 \
	  "reg_ack before an earlier doorbell of the revoked queue left egress" MARKER_AT_HEAD=false
	$(MODEL_RUN) murphi/dbc_messages.m $(MODEL_DIR)/messages_no_idle_marker 1 \
	  deadlock MARKER_WHEN_IDLE=false

model-pipeline:
	$(MODEL_RUN) murphi/dbc_pipeline.m $(MODEL_DIR)/pipeline $(MODEL_THREADS) pass
	$(MODEL_RUN) murphi/dbc_pipeline.m $(MODEL_DIR)/pipeline_one_source 1 \
	  "verdict says new for a coalesced doorbell or the reverse" FORWARD_SOURCES=1
	$(MODEL_RUN) murphi/dbc_pipeline.m $(MODEL_DIR)/pipeline_one_source_shared_word 1 \
	  "state word written with a stale half" FORWARD_SOURCES=1 DOORBELLS=1
	$(MODEL_RUN) murphi/dbc_pipeline.m $(MODEL_DIR)/pipeline_one_source_a_x_b 1 \
	  "state word written with a stale half" FORWARD_SOURCES=1 OPENING_A_X_B=true
	$(MODEL_RUN) murphi/dbc_pipeline.m $(MODEL_DIR)/pipeline_a_x_b $(MODEL_THREADS) pass OPENING_A_X_B=true
	$(MODEL_RUN) murphi/dbc_pipeline.m $(MODEL_DIR)/pipeline_short_close 1 \
	  "key ram read and written on one edge" CLOSED_CYCLES=1
	$(MODEL_RUN) murphi/dbc_pipeline.m $(MODEL_DIR)/pipeline_ready_takes 1 \
	  "push into a full drain buffer" TAKE_CREDITS=false
	$(MODEL_RUN) murphi/dbc_pipeline.m $(MODEL_DIR)/pipeline_no_idle_marker $(MODEL_THREADS) \
	  'liveness property "drains to idle" violated' MARKER_WHEN_IDLE=false
