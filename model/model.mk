MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CHECK = MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) MODEL_TIMEOUT=$(MODEL_TIMEOUT) tclsh model/check.tcl

.PHONY: model model-cases

model: model-cases
	$(MODEL_CHECK) model/swa_messages.m swa_messages
	$(MODEL_CHECK) model/swa_cpl_pipe.m swa_cpl_pipe
	$(MODEL_CHECK) -const RESETS 0 model/swa_cpl_pipe.m swa_cpl_pipe_noreset

# each patch undoes one decision, and the model must then fail with the error it names
model-cases:
	$(MODEL_CHECK) -case tests/cases/model_index_half_order.patch model/swa_messages.m case_index_half_order
	$(MODEL_CHECK) -case tests/cases/model_tag_wait_deadlock.patch model/swa_messages.m case_tag_wait_deadlock
	$(MODEL_CHECK) -case tests/cases/model_unknown_cid_reused.patch model/swa_messages.m case_unknown_cid_reused
	$(MODEL_CHECK) -case tests/cases/model_poll_after_head_move.patch model/swa_cpl_pipe.m case_poll_after_head_move
	$(MODEL_CHECK) -case tests/cases/model_stale_completion.patch model/swa_cpl_pipe.m case_stale_completion
	$(MODEL_CHECK) -case tests/cases/model_flush_record_wait.patch model/swa_cpl_pipe.m case_flush_record_wait
