include flow/flow.mk
include flow/ref/ref.mk
include flow/handoff.mk
include model/model.mk
include scripts/scripts.mk

CI_OUT := build/ci
SIGNOFF_JOBS ?= 8

.PHONY: ci ci-function ci-early ci-checks bench-faults wrappers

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

# the fetch run seen to fail on a copy of the router whose SQ and index requests wake the command branch late
BENCH_FAULTS_OUT := build/bench_faults

bench-faults:
	@mkdir -p $(BENCH_FAULTS_OUT)
	cp rtl/swa_router.sv $(BENCH_FAULTS_OUT)/swa_router.sv
	patch -s $(BENCH_FAULTS_OUT)/swa_router.sv tests/cases/swa_router_cmd_busy_and.patch
	$(call expect_failure,the fetch run,tests/run_bench.sh --only fetch --threads 4 --build $(BENCH_FAULTS_OUT)/bench \
	  --swap rtl/swa_router.sv=$(BENCH_FAULTS_OUT)/swa_router.sv,$(BENCH_FAULTS_OUT)/cmd_busy_and.log,\
	  on a router that wakes the command branch late,after the command branch was last busy returned its first beat)

ci-function:
	signoff run signoff/swa_stream.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/stream_function
	signoff run signoff/swa_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/top_function

ci-early:
	$(MAKE) LEVEL=swa_top FLOW_OUT=build/swa_top synth
	signoff run signoff/swa_stream.toml --early build/flow/ci/ci_place.odb -j $(SIGNOFF_JOBS) --out $(CI_OUT)/stream_early
	signoff run signoff/swa_top.toml --early build/swa_top/1_synth.v -j $(SIGNOFF_JOBS) --out $(CI_OUT)/top_early
