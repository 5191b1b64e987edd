include flow/flow.mk
include flow/ref/ref.mk
include flow/handoff.mk
include model/model.mk
include scripts/scripts.mk

CI_OUT := build/ci
SIGNOFF_JOBS ?= 8

.PHONY: ci ci-function ci-early ci-checks wrappers

# the test command: functional checks, the partition through global placement, early sign-off of both levels
ci: ci-checks ci-function ci-early
	@echo "ci: every step passed"

ci-checks:
	tests/wrappers/run.sh
	@if tests/wrappers/run.sh tests/cases/swa_mem_1024x64_no_hold.sv > $(CI_OUT).wrappers_bad.log 2>&1; then \
	  echo "wrapper check passed a wrapper without its hold register"; exit 1; \
	else echo "wrapper check failed the bad wrapper, as it must"; fi
	$(MAKE) ci-flow
	$(MAKE) ci-flow-fails
	$(MAKE) floorplan-check-fails

ci-function:
	signoff run signoff/swa_stream.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/stream_function
	signoff run signoff/swa_top.toml --only lock,design,bench,coverage,mutants,faults -j $(SIGNOFF_JOBS) --out $(CI_OUT)/top_function

ci-early:
	$(MAKE) LEVEL=swa_top FLOW_OUT=build/swa_top synth
	signoff run signoff/swa_stream.toml --early build/flow/ci/ci_place.odb -j $(SIGNOFF_JOBS) --out $(CI_OUT)/stream_early
	signoff run signoff/swa_top.toml --early build/swa_top/1_synth.v -j $(SIGNOFF_JOBS) --out $(CI_OUT)/top_early
