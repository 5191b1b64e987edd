LEVEL ?= swa_stream
NUM_THREADS ?= 8
FLOW_OUT ?= build/$(LEVEL)
DESIGN_JSON ?= designs/$(LEVEL).json
CLOCK_GATE_MIN_BITS ?= 8
STAGE_TIMEOUT ?= 2h

export LEVEL FLOW_OUT NUM_THREADS CLOCK_GATE_MIN_BITS

# the database that is signed off: the routed one, or its ECO where the level has one
RELEASE_DB_swa_stream := eco
RELEASE_DB_swa_top := eco
RELEASE_DB := $(RELEASE_DB_$(LEVEL))

# design inputs
FLOW_TOP := $(shell jq -r .top $(DESIGN_JSON))
RTL_FILES := $(shell jq -r '.files[]' $(DESIGN_JSON))
CLOCK_PERIOD_NS := $(shell jq -r '.clocks[0].period_ns' $(DESIGN_JSON))
KIT_MACROS := $(shell jq -r '.macros[] | select(startswith("RM_IHPSG13"))' $(DESIGN_JSON))
FLOW_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

SYNTH_BLACKBOXES_swa_top := swa_stream
SYNTH_BLACKBOXES := $(SYNTH_BLACKBOXES_$(LEVEL))
SYNTH_BLACKBOX_PARAMETERS := RETBUF_DEPTH

OPENROAD := openroad -exit -no_init -no_splash -threads $(NUM_THREADS)
LIB_TCL := $(wildcard flow/lib/*.tcl)
SETUP := flow/$(LEVEL)/setup.tcl $(LIB_TCL)

# The top reads the partition's abstract and timing views, written from its routed database, its final
# report, whose latency the top's clock step balances against, and its GDS. One make of the partition
# builds all of them, since two at once under -j race on its stage stamps.
ifeq ($(LEVEL),swa_top)
PARTITION_VIEWS := build/swa_stream/swa_stream.lef \
  build/swa_stream/swa_stream_slow_1p08V_125C.lib \
  build/swa_stream/swa_stream_typ_1p20V_25C.lib \
  build/swa_stream/swa_stream_fast_1p32V_m40C.lib
PARTITION_REPORT := build/swa_stream/final_func_slow_1p08V_125C.txt
PARTITION_GDS := build/swa_stream/final.gds
$(PARTITION_VIEWS) $(PARTITION_REPORT) $(PARTITION_GDS) &: FORCE
	$(MAKE) LEVEL=swa_stream FLOW_OUT=build/swa_stream abstract final-report gds

# Every stage of the top reads the partition's views, so they count among its settings.
SETUP += $(PARTITION_VIEWS)
endif

# A stage is redone when the content of its inputs or settings changes, never for a date alone.
define flow_stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F) changed"; fi
endef

define flow_run
@echo "$(LEVEL): $(notdir $(2))"
@timeout $(STAGE_TIMEOUT) $(1) > $(2).log 2>&1 || { tail -40 $(2).log; echo "$(LEVEL): $(notdir $(2)) failed, see $(2).log"; exit 1; }
endef

.PHONY: synth scan floorplan grid place stitch cts route eco eco-report gds final-report report picture layout-picture abstract signoff \
  ci-flow ci-flow-fails floorplan-check floorplan-check-fails FORCE
.DELETE_ON_ERROR:

synth: $(FLOW_OUT)/1_synth.v
scan: $(FLOW_OUT)/2_scan.odb
floorplan: $(FLOW_OUT)/3_floorplan.odb
grid: $(FLOW_OUT)/4_grid.odb
place: $(FLOW_OUT)/5_place.odb
stitch: $(FLOW_OUT)/6_stitch.odb
cts: $(FLOW_OUT)/7_cts.odb
route: $(FLOW_OUT)/final.odb
eco: $(FLOW_OUT)/eco.odb
gds: $(FLOW_OUT)/final.gds
final-report: $(FLOW_OUT)/final_report.txt

# Synthesis is stamped with what it reads, not with the whole design file, whose bench runs change often.
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

$(FLOW_OUT)/1_synth.sha: $(RTL_FILES) flow/synth.tcl FORCE
	$(call flow_stamp,$(FLOW_TOP) $(RTL_FILES) $(CLOCK_PERIOD_NS) $(CLOCK_GATE_MIN_BITS) $(SYNTH_BLACKBOXES) $(SYNTH_BLACKBOX_PARAMETERS) $(KIT_MACROS) $(SYNTH_DONT_USE))

$(FLOW_OUT)/1_synth.v: $(FLOW_OUT)/1_synth.sha
	$(call flow_run,env TOP=$(FLOW_TOP) RTL_FILES="$(RTL_FILES)" CLOCK_PERIOD_NS=$(CLOCK_PERIOD_NS) \
	  SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" SYNTH_BLACKBOX_PARAMETERS="$(SYNTH_BLACKBOX_PARAMETERS)" \
	  SYNTH_LIBERTY=$(FLOW_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  MACRO_LIBERTY="$(foreach m,$(KIT_MACROS),$(FLOW_KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)" \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  yosys -c flow/synth.tcl,$(FLOW_OUT)/1_synth)
	@grep -A3 "Chip area" $(FLOW_OUT)/1_synth.stat.txt | tail -4 || true

# scan replacement
$(FLOW_OUT)/2_scan.sha: $(FLOW_OUT)/1_synth.v flow/steps/scan.tcl $(SETUP) $(PARTITION_VIEWS) FORCE
	$(call flow_stamp,$(FLOW_TOP))

$(FLOW_OUT)/2_scan.odb: $(FLOW_OUT)/2_scan.sha
	$(call flow_run,$(OPENROAD) flow/steps/scan.tcl,$(FLOW_OUT)/2_scan)

# floorplan, macros and pins
$(FLOW_OUT)/3_floorplan.sha: $(FLOW_OUT)/2_scan.odb flow/steps/floorplan.tcl flow/$(LEVEL)/floorplan.tcl $(SETUP) FORCE
	$(call flow_stamp,$(FLOW_TOP))

$(FLOW_OUT)/3_floorplan.odb: $(FLOW_OUT)/3_floorplan.sha
	$(call flow_run,$(OPENROAD) flow/steps/floorplan.tcl,$(FLOW_OUT)/3_floorplan)

# power grid
$(FLOW_OUT)/4_grid.sha: $(FLOW_OUT)/3_floorplan.odb flow/steps/grid.tcl flow/$(LEVEL)/pdn.tcl $(SETUP) FORCE
	$(call flow_stamp,$(FLOW_TOP))

$(FLOW_OUT)/4_grid.odb: $(FLOW_OUT)/4_grid.sha
	$(call flow_run,$(OPENROAD) flow/steps/grid.tcl,$(FLOW_OUT)/4_grid)

# placement and repair
$(FLOW_OUT)/5_place.sha: $(FLOW_OUT)/4_grid.odb flow/steps/place.tcl constraints/$(LEVEL)/func.sdc $(SETUP) FORCE
	$(call flow_stamp,$(FLOW_TOP))

$(FLOW_OUT)/5_place.odb: $(FLOW_OUT)/5_place.sha
	$(call flow_run,$(OPENROAD) flow/steps/place.tcl,$(FLOW_OUT)/5_place)

# scan chains stitched by location
$(FLOW_OUT)/6_stitch.sha: $(FLOW_OUT)/5_place.odb flow/steps/stitch.tcl $(SETUP) FORCE
	$(call flow_stamp,$(FLOW_TOP))

$(FLOW_OUT)/6_stitch.odb: $(FLOW_OUT)/6_stitch.sha
	$(call flow_run,$(OPENROAD) flow/steps/stitch.tcl,$(FLOW_OUT)/6_stitch)

# clock trees, then setup and hold repair at both corners
$(FLOW_OUT)/7_cts.sha: $(FLOW_OUT)/6_stitch.odb flow/steps/cts.tcl flow/$(LEVEL)/clock.tcl constraints/$(LEVEL)/func.sdc $(SETUP) $(PARTITION_REPORT) FORCE
	$(call flow_stamp,$(FLOW_TOP))

$(FLOW_OUT)/7_cts.odb: $(FLOW_OUT)/7_cts.sha
	$(call flow_run,$(OPENROAD) flow/steps/cts.tcl,$(FLOW_OUT)/7_cts)
	@head -1 $(FLOW_OUT)/7_cts.txt

# global route, antennas, fill, detailed route
$(FLOW_OUT)/8_route.sha: $(FLOW_OUT)/7_cts.odb flow/steps/route.tcl constraints/$(LEVEL)/func.sdc $(SETUP) FORCE
	$(call flow_stamp,$(FLOW_TOP))

$(FLOW_OUT)/final.odb $(FLOW_OUT)/final.def $(FLOW_OUT)/final.v &: $(FLOW_OUT)/8_route.sha
	$(call flow_run,$(OPENROAD) flow/steps/route.tcl,$(FLOW_OUT)/8_route)
	@head -1 $(FLOW_OUT)/8_route.txt

# GDS from the routed DEF, with the kit's cells and macros and, at the top, the partition's GDS
GDS_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach m,$(KIT_MACROS),$(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(m).lef)
GDS_FILES := $(FLOW_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach m,$(KIT_MACROS),$(FLOW_KIT)/sg13g2_sram/gds/$(m).gds)
ifeq ($(LEVEL),swa_top)
GDS_LEFS += build/swa_stream/swa_stream.lef
GDS_FILES += $(PARTITION_GDS)
endif

$(FLOW_OUT)/final.gds.sha: $(FLOW_OUT)/$(RELEASE_DB).def flow/steps/gds.py $(GDS_FILES) FORCE
	$(call flow_stamp,$(FLOW_TOP) $(GDS_LEFS))

$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.gds.sha
	$(call flow_run,klayout -b -r flow/steps/gds.py -rd design=$(FLOW_TOP) -rd def_file=$(FLOW_OUT)/$(RELEASE_DB).def \
	  -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_FILES)" -rd out_file=$(FLOW_OUT)/final.gds,$(FLOW_OUT)/9_gds)
	@grep "^gds:" $(FLOW_OUT)/9_gds.log

# slack of the routed level with extracted parasitics, one session for each corner and mode
FINAL_REPORTS := $(foreach c,slow_1p08V_125C fast_1p32V_m40C,$(foreach m,func shift,$(FLOW_OUT)/final_$(m)_$(c).txt))

$(FINAL_REPORTS): $(FLOW_OUT)/final_%.txt: $(FLOW_OUT)/final.odb flow/steps/final_report.tcl $(wildcard constraints/$(LEVEL)/*.sdc)
	$(call flow_run,env REPORT_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(subst $(firstword $(subst _, ,$*))_,,$*) \
	  $(OPENROAD) flow/steps/final_report.tcl,$(FLOW_OUT)/final_$*)

$(FLOW_OUT)/final_report.txt: $(FINAL_REPORTS)
	@grep -h "^final" $^ > $@
	@cat $@

# ECO on the routed level: repair from the final report's parasitics, then route only what changed
$(FLOW_OUT)/9_eco.sha: $(FLOW_OUT)/final.odb $(FINAL_REPORTS) flow/steps/eco.tcl flow/steps/eco_extract.tcl flow/$(LEVEL)/eco.tcl $(wildcard flow/$(LEVEL)/eco_*.tcl) \
  constraints/$(LEVEL)/func.sdc $(SETUP) $(PARTITION_REPORT) FORCE
	$(call flow_stamp,$(FLOW_TOP))

$(FLOW_OUT)/eco.odb $(FLOW_OUT)/eco.def $(FLOW_OUT)/eco.v &: $(FLOW_OUT)/9_eco.sha
	$(call flow_run,$(OPENROAD) flow/steps/eco.tcl,$(FLOW_OUT)/9_eco)
	@head -1 $(FLOW_OUT)/9_eco.txt

ECO_REPORTS := $(foreach c,slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C,$(foreach m,func shift,$(FLOW_OUT)/eco_$(m)_$(c).txt))

$(ECO_REPORTS): $(FLOW_OUT)/eco_%.txt: $(FLOW_OUT)/eco.odb flow/steps/final_report.tcl $(wildcard constraints/$(LEVEL)/*.sdc)
	$(call flow_run,env REPORT_DB=eco REPORT_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(subst $(firstword $(subst _, ,$*))_,,$*) \
	  $(OPENROAD) flow/steps/final_report.tcl,$(FLOW_OUT)/eco_$*)

$(FLOW_OUT)/eco_report.txt: $(ECO_REPORTS)
	@grep -h "^eco" $^ > $@
	@cat $@

eco-report: $(FLOW_OUT)/eco_report.txt

# picture of the routed level
layout-picture: $(FLOW_OUT)/final.gds
	$(PYTHON_EXE) flow/steps/layout_picture.py $(FLOW_OUT)/final.gds runs/$(LEVEL)_route.png

report: $(FLOW_OUT)/5_place.odb
	$(call flow_run,$(OPENROAD) flow/steps/report.tcl,$(FLOW_OUT)/5_report)
	@head -1 $(FLOW_OUT)/5_report.txt

# picture of the placed level
picture: $(FLOW_OUT)/5_place.odb
	$(call flow_run,$(OPENROAD) flow/steps/picture.tcl,$(FLOW_OUT)/5_picture)
	$(PYTHON_EXE) flow/steps/picture.py $(FLOW_OUT)/5_place.boxes.tsv runs/$(LEVEL)_place.png

# Views of the routed partition for the top, one session for each corner. They are written before the ECO,
# which only sizes up drivers into the SRAM macros, so every timing arc at the ports stays as written.

$(FLOW_OUT)/abstract.sha: $(FLOW_OUT)/final.odb flow/steps/abstract.tcl flow/steps/liberty_order.py constraints/$(LEVEL)/func.sdc $(SETUP) FORCE
	$(call flow_stamp,$(FLOW_TOP))

$(FLOW_OUT)/$(FLOW_TOP).lef: $(FLOW_OUT)/abstract.sha
	$(call flow_run,env VIEW_CORNER=fast_1p32V_m40C $(OPENROAD) flow/steps/abstract.tcl,$(FLOW_OUT)/abstract_fast)
	$(call flow_run,env VIEW_CORNER=typ_1p20V_25C $(OPENROAD) flow/steps/abstract.tcl,$(FLOW_OUT)/abstract_typ)
	$(call flow_run,env VIEW_CORNER=slow_1p08V_125C $(OPENROAD) flow/steps/abstract.tcl,$(FLOW_OUT)/abstract_slow)

abstract: $(FLOW_OUT)/$(FLOW_TOP).lef

# Sign-off of both levels. The partition's run starts once its views are written and goes on while the top
# is built, and the top's run waits for it, since the top reads its views and its run. The project's own
# scripts read only the build, so they run beside the top's sign-off. The hand-off views are written before
# each level's run, which compares them with the committed ones. All run whatever the verdicts before them,
# and the target fails if any does. Each step prints its start, so that the log gives its wall time.
# SIGNOFF_ARGS passes --record or --release to both sign-off runs. SIGNOFF_JOBS_STREAM sets the cores of the
# partition's run, which shares the machine with the top's build.
SIGNOFF_JOBS ?= 8
SIGNOFF_JOBS_STREAM ?= $(SIGNOFF_JOBS)
SIGNOFF_ARGS ?=
stamp_step = date -u +"make signoff: $(1) %Y-%m-%dT%H:%M:%SZ"

signoff:
	@$(call stamp_step,partition build start)
	$(MAKE) LEVEL=swa_stream FLOW_OUT=build/swa_stream gds final-report eco-report abstract
	$(MAKE) handoff-swa_stream
	@status=0; built=1; mkdir -p build/signoff; \
	$(call stamp_step,partition sign-off and top build start); \
	( signoff run signoff/swa_stream.toml -j $(SIGNOFF_JOBS_STREAM) $(SIGNOFF_ARGS) --out build/signoff/swa_stream \
	    > build/signoff/swa_stream.log 2>&1; echo $$? > build/signoff/swa_stream.status; \
	  $(call stamp_step,partition sign-off end) >> build/signoff/swa_stream.log ) & partition=$$!; \
	$(MAKE) LEVEL=swa_top FLOW_OUT=build/swa_top gds final-report eco-report && $(MAKE) ref handoff-swa_top handoff-ref \
	  || { status=1; built=0; }; \
	$(call stamp_step,top build end); \
	wait $$partition; cat build/signoff/swa_stream.log; \
	test "$$(cat build/signoff/swa_stream.status)" = 0 || status=1; \
	if [ $$built = 1 ]; then \
	  ( $(MAKE) -k scripts > build/signoff/scripts.log 2>&1 || echo "make scripts failed" >> build/signoff/scripts.log; \
	    $(call stamp_step,scripts end) >> build/signoff/scripts.log ) & scripts=$$!; \
	  signoff run signoff/swa_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/swa_top || status=1; \
	  $(call stamp_step,top sign-off end); \
	  wait $$scripts; cat build/signoff/scripts.log; \
	  grep -q "^make scripts failed" build/signoff/scripts.log && status=1; \
	fi; \
	exit $$status

# CI: the partition through global placement, with its constraints read strictly
ci-flow:
	$(MAKE) LEVEL=swa_stream FLOW_OUT=build/swa_stream grid
	@mkdir -p build/flow/ci
	@rm -f build/flow/ci/ci_flow.txt
	$(call flow_run,env FLOW_OUT=build/swa_stream CI_OUT=build/flow/ci CI_MODE=shift $(OPENROAD) flow/steps/ci.tcl,build/flow/ci/ci_shift)
	$(call flow_run,env FLOW_OUT=build/swa_stream CI_OUT=build/flow/ci CI_MODE=func $(OPENROAD) flow/steps/ci.tcl,build/flow/ci/ci_func)
	@cat build/flow/ci/ci_flow.txt | head -1
	$(MAKE) LEVEL=swa_stream FLOW_OUT=build/swa_stream CHECK_DB=build/flow/ci/ci_place.odb floorplan-check

# the strict reading seen to fail on a constraint that matches nothing
ci-flow-fails:
	@mkdir -p build/flow/ci
	@if env FLOW_OUT=build/swa_stream CI_OUT=build/flow/ci CI_MODE=shift CI_SDC=tests/cases/swa_stream_unmatched.sdc \
	  $(OPENROAD) flow/steps/ci.tcl > build/flow/ci/ci_fails.log 2>&1; then \
	  echo "ci-flow passed a constraint that matches nothing"; exit 1; else grep FAIL build/flow/ci/ci_fails.log; fi

# the placed level held to the floorplan and scan targets, and the check seen to fail on a bad floorplan
CHECK_DB ?= $(FLOW_OUT)/5_place.odb

floorplan-check: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) tests/floorplan_check.tcl

floorplan-check-fails:
	@if LEVEL=swa_stream CHECK_DEF=tests/cases/swa_stream_bad_floorplan.def $(OPENROAD) tests/floorplan_check.tcl; then \
	  echo "floorplan check passed a bad floorplan"; exit 1; else echo "floorplan check failed the bad floorplan, as it must"; fi
