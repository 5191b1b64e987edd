# Sources of the capture-reset ECO: the released rtl/, tests/, tb/ and model/ copied into the build folder
# with the ECO's patches applied, so that the released sources stay as they are and still rebuild release
# 1.0.1. The copy is made again when a patch or a released source changes in content.
ECO_SRC := build/eco/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_RELEASED := $(sort $(wildcard rtl/*.sv rtl/*/*.sv tests/*.sv tb/*.sv model/*.sv))

.PHONY: eco-src eco-bench-released

eco-src: $(ECO_SRC)/sources.sha

$(ECO_SRC)/sources.sha: $(ECO_PATCHES) $(ECO_RELEASED) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCHES) $(ECO_RELEASED) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else \
	  rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tests $(ECO_SRC)/tb $(ECO_SRC)/model && \
	  cp -r rtl tests tb model $(ECO_SRC)/ && \
	  for patch in $(ECO_PATCHES); do \
	    patch -p1 -d $(ECO_SRC) --forward --no-backup-if-mismatch -r - < $$patch > $(ECO_SRC)/$$(basename $$patch).log 2>&1 || \
	      { cat $(ECO_SRC)/$$(basename $$patch).log; echo "eco-src: $$patch does not apply"; rm -f $@.new; exit 1; }; \
	  done && mv -f $@.new $@ && echo "eco-src: $(ECO_SRC) patched"; fi

# design files of the ECO: the released ones with every source taken from the patched copy, and the
# partition's bench with the capture-reset window run
ECO_DESIGNS := build/eco/designs/swa_stream_eco.json build/eco/designs/swa_top_eco.json
ECO_STREAM_RUNS := "+test=cam_reset_window"

eco-src: $(ECO_DESIGNS)

build/eco/designs/%_eco.json: designs/%.json eco/eco.mk $(ECO_SRC)/sources.sha
	@mkdir -p $(@D)
	jq --arg src $(ECO_SRC)/ --argjson runs '[$(if $(filter swa_stream,$*),$(ECO_STREAM_RUNS))]' \
	  '.files |= map($$src + .) | .bench.files |= map($$src + .) | .bench.plusargs += $$runs | .model = $$src + .model' $< > $@

# The ECO's benches on the released RTL, which must fail the capture-reset cases (test first): the partition's
# window and flush runs, and the top's cam_reset and late_word runs.
ECO_RELEASED_DESIGNS := build/eco/designs/swa_stream_released.json build/eco/designs/swa_top_released.json

build/eco/designs/%_released.json: designs/%.json eco/eco.mk $(ECO_SRC)/sources.sha
	@mkdir -p $(@D)
	jq --arg src $(ECO_SRC)/ --argjson runs '[$(if $(filter swa_stream,$*),$(ECO_STREAM_RUNS))]' \
	  '.bench.files |= map($$src + .) | .bench.plusargs += $$runs | .model = $$src + .model' $< > $@

eco-bench-released: $(ECO_RELEASED_DESIGNS)
	@mkdir -p build/eco
	@status=0; \
	for entry in swa_stream:cam_reset_window swa_stream:flush swa_top:cam_reset swa_top:late_word; do \
	  level=$${entry%%:*}; run=$${entry#*:}; log=build/eco/released_$${level}_$$run.log; \
	  if tests/run_bench.sh --design build/eco/designs/$${level}_released.json --only $$run --threads 2 \
	    --build build/eco/bench_$${level}_released > $$log 2>&1; then \
	    echo "eco-bench-released: $$level $$run passed on the released RTL"; status=1; \
	  else grep -c ERROR $$log | xargs echo "eco-bench-released: $$level $$run fails on the released RTL, errors:"; fi; \
	done; exit $$status

# Cells that the partition's layout ECO copies, from flow synthesis of the released and the patched RTL:
# the cones of the new registers, of those whose next state the ECO changes (ECO_CHANGED, the registers that
# equivalence of the two RTLs leaves unproven) and of their clock gates' enables.
ECO_CHANGED := u_segment\.(sts_lost_frames|frame)\[.*
ECO_LIBS := $(FLOW_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(FLOW_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib
eco_flat = yosys -q -p "$(foreach lib,$(ECO_LIBS),read_liberty -lib $(lib);) read_verilog $(1); hierarchy -top swa_stream; flatten; opt_clean -purge; write_json $(2)"

.PHONY: eco-cones
eco-cones: eco-src
	$(MAKE) LEVEL=swa_stream FLOW_OUT=build/swa_stream synth
	$(MAKE) LEVEL=swa_stream DESIGN_JSON=build/eco/designs/swa_stream_eco.json FLOW_OUT=build/swa_stream_eco synth
	$(call eco_flat,build/swa_stream/1_synth.v,build/eco/released_flat.json)
	$(call eco_flat,build/swa_stream_eco/1_synth.v,build/eco/patched_flat.json)
	python3 scripts/eco_cones.py build/eco/released_flat.json build/eco/patched_flat.json --top swa_stream --changed '$(ECO_CHANGED)'
