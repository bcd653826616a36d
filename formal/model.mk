# Credit protocol and credit manager models

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_OUT ?= build/model
MODEL_RUN := MODEL_OUT=$(MODEL_OUT) sh $(MODEL_DIR)/run_model.sh
PROTOCOL := $(MODEL_DIR)/credit_protocol.m
PIPELINE := $(MODEL_DIR)/credit_pipeline.m

PROTOCOL_WRITTEN := LOGIN_ZERO=false GRANT_HOLD=false EPOCH_COPY=false WITHDRAW_OFFER=false \
  PORT_ACK_HOLD=false FULL_STALL=false TIMEOUT_RESET=false DONE_SPACING=false
PIPELINE_WRITTEN := LOGIN_ZERO=false GRANT_HOLD=false EPOCH_COPY=false FULL_STALL=false \
  TIMEOUT_RESET=false DONE_SPACING=false READ_GAP=false TAKE_SEEN=false
AGREE := both sides agree on every lane's credit
COUNTED := every grant, frame and recovery is counted once
POOL_CHECK := partner credit stays within the pool
OVERFLOW := credit request FIFO overflow
CREDIT_LEFT := a credit is taken only while the lane has one
CREDIT_SEEN := a credit is taken only for a frame that found one

.PHONY: model model-as-written

# Check both models with every proposed specification change
model:
	$(MODEL_RUN) $(PROTOCOL) protocol pass
	$(MODEL_RUN) $(PIPELINE) pipeline pass
	$(MODEL_RUN) $(PIPELINE) pipeline_window4 pass WINDOW=4 UNCREDITED_FRAMES=false

# Reproduce each counterexample, with one change or all of them left out
model-as-written:
	$(MODEL_RUN) $(PROTOCOL) protocol_as_written "$(POOL_CHECK)" $(PROTOCOL_WRITTEN)
	$(MODEL_RUN) $(PROTOCOL) protocol_no_login_zero "$(POOL_CHECK)" LOGIN_ZERO=false
	$(MODEL_RUN) $(PROTOCOL) protocol_small_no_login_zero "$(AGREE)" LOGIN_ZERO=false ALLOT_0=1
	$(MODEL_RUN) $(PROTOCOL) protocol_no_grant_hold "$(AGREE)" GRANT_HOLD=false
	$(MODEL_RUN) $(PROTOCOL) protocol_no_epoch_copy "deadlock" EPOCH_COPY=false
	$(MODEL_RUN) $(PROTOCOL) protocol_no_withdraw_offer "$(AGREE)" WITHDRAW_OFFER=false
	$(MODEL_RUN) $(PROTOCOL) protocol_no_port_ack_hold "$(AGREE)" PORT_ACK_HOLD=false
	$(MODEL_RUN) $(PROTOCOL) protocol_no_full_stall "$(OVERFLOW)" FULL_STALL=false
	$(MODEL_RUN) $(PROTOCOL) protocol_no_timeout_reset "deadlock" TIMEOUT_RESET=false
	$(MODEL_RUN) $(PROTOCOL) protocol_no_done_spacing "$(AGREE)" DONE_SPACING=false
	$(MODEL_RUN) $(PIPELINE) pipeline_as_written "$(POOL_CHECK)" $(PIPELINE_WRITTEN)
	$(MODEL_RUN) $(PIPELINE) pipeline_no_login_zero "$(POOL_CHECK)" LOGIN_ZERO=false
	$(MODEL_RUN) $(PIPELINE) pipeline_no_full_stall "$(OVERFLOW)" FULL_STALL=false
	$(MODEL_RUN) $(PIPELINE) pipeline_no_done_spacing "$(COUNTED)" DONE_SPACING=false
	$(MODEL_RUN) $(PIPELINE) pipeline_window4_no_timeout_reset "liveness property" WINDOW=4 TIMEOUT_RESET=false \
	  UNCREDITED_FRAMES=false
	$(MODEL_RUN) $(PIPELINE) pipeline_marker_late "$(COUNTED)" MARKER_OVERRIDES_GRANT=false
	$(MODEL_RUN) $(PIPELINE) pipeline_no_read_gap "$(CREDIT_LEFT)" READ_GAP=false
	$(MODEL_RUN) $(PIPELINE) pipeline_no_take_seen "$(CREDIT_SEEN)" TAKE_SEEN=false
