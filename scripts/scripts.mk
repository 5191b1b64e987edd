# databases read by the layout scripts: final (each level's ECO database), or a stage such as 5_place
SCRIPTS_STAGE ?= final
STREAM_STAGE := $(if $(filter final,$(SCRIPTS_STAGE)),eco,$(SCRIPTS_STAGE))
TOP_STAGE := $(if $(filter final,$(SCRIPTS_STAGE)),eco,$(SCRIPTS_STAGE))
SCRIPTS_OUT := build/scripts
OPENROAD_SCRIPT := openroad -exit -no_init -no_splash
STA_SCRIPT := sta -no_init -no_splash -exit
STREAM_NETLIST ?= build/swa_stream/eco.v
TOP_NETLIST ?= build/swa_top/eco.v
STREAM_SPEF ?= build/swa_stream/eco_CORNER.spef
TOP_SPEF ?= build/swa_top/eco_CORNER.spef
REF_NETLIST ?= build/ref/swa_top_sky130.v

# Each bad input must fail for its own reason, which the log has to show.
comma := ,
define expect_failure
	@if $(2) > $(3) 2>&1; then \
	  tail -n 20 $(3); echo "$(1) passed $(strip $(4))"; exit 1; \
	elif grep -q -e '$(5)' $(3); then \
	  grep -e '$(5)' $(3) | head -n 3; echo "$(1) failed $(strip $(4)), as it must"; \
	else \
	  tail -n 20 $(3); echo "$(1) failed $(strip $(4)), but not for its reason ($(5))"; exit 1; \
	fi
endef

.PHONY: scripts scripts-fails count-cells count-cells-fails four-state four-state-netlist four-state-fails \
  skew skew-fails flat-timing flat-timing-fails idle-power idle-power-fails scan-shift scan-shift-fails \
  trace trace-fails trace-fails-gate clock-figures antenna-strict antenna-strict-fails

scripts: count-cells four-state four-state-netlist skew flat-timing idle-power scan-shift trace antenna-strict
	@echo "scripts: every script passed"

scripts-fails: count-cells-fails four-state-fails skew-fails flat-timing-fails idle-power-fails scan-shift-fails trace-fails \
  trace-fails-gate antenna-strict-fails
	@echo "scripts: every script failed its bad input"

# cells at placement and in the final databases of each level by kind, and of all levels
COUNT_INPUTS := STREAM_PLACED_DB=build/swa_stream/5_place.odb TOP_PLACED_DB=build/swa_top/5_place.odb

count-cells:
	$(COUNT_INPUTS) STREAM_DB=build/swa_stream/$(STREAM_STAGE).odb TOP_DB=build/swa_top/$(TOP_STAGE).odb \
	  $(OPENROAD_SCRIPT) scripts/count_cells.tcl

# The cases name no database as a prerequisite, because the flow's rules would build it again.
$(SCRIPTS_OUT)/cases/swa_top_lost_partition.odb: tests/cases/swa_top_lost_partition.tcl
	@mkdir -p $(@D)
	IN_DB=build/swa_top/$(TOP_STAGE).odb OUT_DB=$@ $(OPENROAD_SCRIPT) $< > $@.log 2>&1

$(SCRIPTS_OUT)/cases/swa_stream_unnamed_buffer.odb: tests/cases/swa_stream_unnamed_buffer.tcl
	@mkdir -p $(@D)
	IN_DB=build/swa_stream/eco.odb OUT_DB=$@ $(OPENROAD_SCRIPT) $< > $@.log 2>&1

count-cells-fails: $(SCRIPTS_OUT)/cases/swa_top_lost_partition.odb $(SCRIPTS_OUT)/cases/swa_stream_unnamed_buffer.odb
	@mkdir -p $(SCRIPTS_OUT)/count_cells_fails
	$(call expect_failure,count_cells,$(COUNT_INPUTS) STREAM_DB=build/swa_stream/$(STREAM_STAGE).odb TOP_DB=$< \
	  $(OPENROAD_SCRIPT) scripts/count_cells.tcl,$(SCRIPTS_OUT)/count_cells_fails/lost_partition.log,\
	  a top with three partitions,places 3 copies of swa_stream$(comma) expected 4)
	$(call expect_failure,count_cells,$(COUNT_INPUTS) STREAM_DB=$(word 2,$^) TOP_DB=build/swa_top/eco.odb \
	  $(OPENROAD_SCRIPT) scripts/count_cells.tcl,$(SCRIPTS_OUT)/count_cells_fails/unnamed_buffer.log,\
	  a partition with a buffer that no stage names,1 cells of swa_stream named by no stage of the flow)

# no control output unknown after reset, on the RTL and on the final netlists
four-state:
	scripts/four_state.sh

four-state-netlist:
	scripts/four_state.sh --netlist $(TOP_NETLIST) --netlist $(STREAM_NETLIST) --build $(SCRIPTS_OUT)/four_state_netlist

four-state-fails:
	@mkdir -p $(SCRIPTS_OUT)
	$(call expect_failure,four_state,scripts/four_state.sh --netlist tests/cases/four_state_unreset_output.v \
	  --build $(SCRIPTS_OUT)/four_state_fails,$(SCRIPTS_OUT)/four_state_fails.log,an output without reset,ERROR .* is unknown)

# core clock skew and insertion delay over both levels, at slow with 1.12 and at fast with 0.88 times the
# extracted capacitance, or on placement estimates before routing
SKEW_INPUTS := SKEW_STREAM_DB=build/swa_stream/$(STREAM_STAGE).odb SKEW_TOP_DB=build/swa_top/$(TOP_STAGE).odb
ifeq ($(SCRIPTS_STAGE),final)
SKEW_INPUTS += SKEW_STREAM_SPEF=$(STREAM_SPEF) SKEW_TOP_SPEF=$(TOP_SPEF)
else
SKEW_INPUTS += SKEW_ESTIMATE=1
endif

skew:
	$(SKEW_INPUTS) $(OPENROAD_SCRIPT) scripts/skew.tcl

# the clock tree figures of the final build from make skew's arrivals and the final netlists, written to
# runs/ with CLOCK_FIGURES_LABEL naming the build
CLOCK_FIGURES_LABEL ?= the build in build/
clock-figures:
	scripts/clock_figures.py --skew $(SCRIPTS_OUT)/skew --top $(TOP_NETLIST) --stream $(STREAM_NETLIST) \
	  --label "$(CLOCK_FIGURES_LABEL)" --out runs/clock_tree_release.rst


$(SCRIPTS_OUT)/cases/spef_without_fast: tests/cases/spef_without_corner.sh
	tests/cases/spef_without_corner.sh $@ fast_1p32V_m40C $(subst CORNER,*,$(STREAM_SPEF)) $(subst CORNER,*,$(TOP_SPEF))

SPEF_WITHOUT_FAST := $(SCRIPTS_OUT)/cases/spef_without_fast
CASE_STREAM_SPEF := $(SPEF_WITHOUT_FAST)/swa_stream/$(notdir $(STREAM_SPEF))
CASE_TOP_SPEF := $(SPEF_WITHOUT_FAST)/swa_top/$(notdir $(TOP_SPEF))

SKEW_FINAL := SKEW_STREAM_DB=build/swa_stream/eco.odb SKEW_TOP_DB=build/swa_top/eco.odb
SKEW_FAILS := $(SCRIPTS_OUT)/skew_fails

skew-fails: $(SCRIPTS_OUT)/cases/swa_top_lost_partition.odb $(SPEF_WITHOUT_FAST)
	@mkdir -p $(SKEW_FAILS)
	$(call expect_failure,skew,SKEW_STREAM_DB=build/swa_stream/eco.odb SKEW_TOP_DB=$< SKEW_STREAM_SPEF=$(STREAM_SPEF) SKEW_TOP_SPEF=$(TOP_SPEF) \
	  SKEW_OUT=$(SKEW_FAILS)/lost_partition $(OPENROAD_SCRIPT) scripts/skew.tcl,$(SKEW_FAILS)/lost_partition.log,\
	  a top with three partitions,3 partition clock pins$(comma) expected 4)
	$(call expect_failure,skew,$(SKEW_FINAL) SKEW_STREAM_SPEF=$(CASE_STREAM_SPEF) SKEW_TOP_SPEF=$(CASE_TOP_SPEF) \
	  SKEW_OUT=$(SKEW_FAILS)/without_fast $(OPENROAD_SCRIPT) scripts/skew.tcl,$(SKEW_FAILS)/without_fast.log,\
	  parasitics without the fast corner,fast_1p32V_m40C.spef not found)
	$(call expect_failure,skew,$(SKEW_FINAL) SKEW_STREAM_SPEF=tests/cases/spef_scaled_CORNER.spef \
	  SKEW_TOP_SPEF=tests/cases/spef_scaled_CORNER.spef SKEW_CORNERS=slow_1p08V_125C SKEW_OUT=$(SKEW_FAILS)/scaled \
	  $(OPENROAD_SCRIPT) scripts/skew.tcl,$(SKEW_FAILS)/scaled.log,a SPEF already scaled for its corner,C_UNIT 1.12 PF)
	$(call expect_failure,skew,$(SKEW_FINAL) SKEW_STREAM_SPEF=$(STREAM_SPEF) SKEW_TOP_SPEF=$(STREAM_SPEF) \
	  SKEW_CORNERS=slow_1p08V_125C SKEW_OUT=$(SKEW_FAILS)/foreign_spef $(OPENROAD_SCRIPT) scripts/skew.tcl,\
	  $(SKEW_FAILS)/foreign_spef.log,a top read with the partition's SPEF,loaded nets without parasitics)

# Flat timing reads the final netlists and parasitics. With FLAT_ESTIMATE=1 it reads the databases of
# SCRIPTS_STAGE instead and estimates parasitics from their placement.
ifeq ($(FLAT_ESTIMATE),1)
FLAT_INPUTS := FLAT_STREAM_DB=build/swa_stream/$(STREAM_STAGE).odb FLAT_TOP_DB=build/swa_top/$(TOP_STAGE).odb
else
FLAT_INPUTS := FLAT_STREAM_V=$(STREAM_NETLIST) FLAT_TOP_V=$(TOP_NETLIST) FLAT_STREAM_SPEF=$(STREAM_SPEF) FLAT_TOP_SPEF=$(TOP_SPEF)
endif

flat-timing:
	$(FLAT_INPUTS) $(STA_SCRIPT) scripts/flat_timing.tcl

FLAT_FAILS := $(SCRIPTS_OUT)/flat_timing_fails
FLAT_FINAL_V := FLAT_STREAM_V=build/swa_stream/eco.v FLAT_TOP_V=build/swa_top/eco.v

flat-timing-fails: $(SCRIPTS_OUT)/cases/swa_top_lost_partition.odb $(SPEF_WITHOUT_FAST)
	@mkdir -p $(FLAT_FAILS)
	$(call expect_failure,flat_timing,FLAT_STREAM_DB=build/swa_stream/eco.odb FLAT_TOP_DB=$< \
	  FLAT_OUT=$(FLAT_FAILS)/lost_partition FLAT_MODES=func FLAT_CORNERS=slow_1p08V_125C \
	  $(STA_SCRIPT) scripts/flat_timing.tcl,$(FLAT_FAILS)/lost_partition.log,a top with three partitions,\
	  the top holds partitions u_stream0$(comma) u_stream1$(comma) u_stream2$(comma) expected)
	$(call expect_failure,flat_timing,$(FLAT_FINAL_V) FLAT_STREAM_SPEF=$(CASE_STREAM_SPEF) FLAT_TOP_SPEF=$(CASE_TOP_SPEF) \
	  FLAT_OUT=$(FLAT_FAILS)/without_fast $(STA_SCRIPT) scripts/flat_timing.tcl,$(FLAT_FAILS)/without_fast.log,\
	  parasitics without the fast corner,fast_1p32V_m40C.spef not found)
	$(call expect_failure,flat_timing,$(FLAT_FINAL_V) FLAT_STREAM_SPEF=tests/cases/spef_scaled_CORNER.spef \
	  FLAT_TOP_SPEF=tests/cases/spef_scaled_CORNER.spef FLAT_CORNERS=slow_1p08V_125C FLAT_OUT=$(FLAT_FAILS)/scaled \
	  $(STA_SCRIPT) scripts/flat_timing.tcl,$(FLAT_FAILS)/scaled.log,a SPEF already scaled for its corner,C_UNIT 1.12 PF)
	$(call expect_failure,flat_timing,$(FLAT_FINAL_V) FLAT_STREAM_SPEF=$(STREAM_SPEF) FLAT_TOP_SPEF=$(STREAM_SPEF) \
	  FLAT_MODES=func FLAT_CORNERS=slow_1p08V_125C FLAT_OUT=$(FLAT_FAILS)/foreign_spef \
	  $(STA_SCRIPT) scripts/flat_timing.tcl,$(FLAT_FAILS)/foreign_spef.log,a top read with the partition's SPEF,\
	  loaded nets without parasitics)

# idle against sustained standard-cell power, on the final netlists
idle-power:
	POWER_STREAM_V=$(STREAM_NETLIST) POWER_TOP_V=$(TOP_NETLIST) POWER_STREAM_SPEF=$(STREAM_SPEF) POWER_TOP_SPEF=$(TOP_SPEF) \
	  $(STA_SCRIPT) scripts/idle_power.tcl

idle-power-fails:
	@mkdir -p $(SCRIPTS_OUT)
	$(call expect_failure,idle_power,POWER_STREAM_V=$(STREAM_NETLIST) POWER_TOP_V=$(TOP_NETLIST) \
	  POWER_STREAM_SPEF=$(STREAM_SPEF) POWER_TOP_SPEF=$(TOP_SPEF) POWER_IDLE_SAIF=tests/cases/idle_power_foreign.saif \
	  POWER_OUT=$(SCRIPTS_OUT)/idle_power_fails $(STA_SCRIPT) scripts/idle_power.tcl,$(SCRIPTS_OUT)/idle_power_fails.log,\
	  the idle activity of another design,no cell pin under)

# every scan chain of both levels shifted through
scan-shift:
	scripts/scan_shift.sh --level swa_stream --netlist $(STREAM_NETLIST)
	scripts/scan_shift.sh --level swa_top --netlist $(TOP_NETLIST) --netlist $(STREAM_NETLIST)

scan-shift-fails:
	@mkdir -p $(SCRIPTS_OUT)
	$(call expect_failure,scan_shift,scripts/scan_shift.sh --level swa_stream --netlist tests/cases/scan_shift_gate_test_low.v \
	  --chains none --build $(SCRIPTS_OUT)/scan_shift_fails,$(SCRIPTS_OUT)/scan_shift_fails.log,\
	  a chain behind a gate with its test pin tied low,a chain lost or changed bits)

# the sustained workload's port trace, IHP against the sky130 reference
trace:
	scripts/trace.sh --ihp $(TOP_NETLIST) --ihp $(STREAM_NETLIST) --ref $(REF_NETLIST)

trace-fails:
	@mkdir -p $(SCRIPTS_OUT)
	$(call expect_failure,trace,scripts/trace.sh --ihp $(TOP_NETLIST) --ihp $(STREAM_NETLIST) --ref $(REF_NETLIST) \
	  --edit tests/cases/trace_swapped_doorbell_bits.pl --build $(SCRIPTS_OUT)/trace_fails,$(SCRIPTS_OUT)/trace_fails.log,\
	  a netlist with two doorbell bits swapped,cycles differ)

trace-fails-gate:
	@mkdir -p $(SCRIPTS_OUT)
	$(call expect_failure,trace,scripts/trace.sh --ihp $(TOP_NETLIST) --ihp $(STREAM_NETLIST) --ref $(REF_NETLIST) \
	  --edit tests/cases/trace_slba_and_to_or.pl --build $(SCRIPTS_OUT)/trace_fails_gate,$(SCRIPTS_OUT)/trace_fails_gate.log,\
	  a netlist with one AND2 turned into an OR2,cycles differ)

# pin table of the integration guide, from the routed top or from its LEF (PIN_SOURCE); PIN_COMMIT names
# the commit whose build wrote that file
PIN_SOURCE ?= build/swa_top/eco.def
PIN_TABLE := doc/generated/swa_top_pins.rst
PIN_SCRIPT := python3 scripts/pin_table.py --top swa_top --rtl rtl/swa_top.sv
PIN_FAILS := $(SCRIPTS_OUT)/pin_table_fails

.PHONY: pin-table pin-table-fails

pin-table:
	$(PIN_SCRIPT) --commit "$(PIN_COMMIT)" $(PIN_SOURCE) $(PIN_TABLE)

pin-table-fails:
	@mkdir -p $(PIN_FAILS)
	awk -f tests/cases/pin_table_no_db_valid.awk $(PIN_SOURCE) > $(PIN_FAILS)/$(notdir $(PIN_SOURCE))
	@if $(PIN_SCRIPT) --commit 0000000 $(PIN_FAILS)/$(notdir $(PIN_SOURCE)) $(PIN_FAILS)/pins.rst \
	  2> $(PIN_FAILS)/pin_table.log; then \
	  echo "pin_table passed a block without db_valid"; exit 1; \
	elif ! grep -q "port db_valid of rtl/swa_top.sv has no pin" $(PIN_FAILS)/pin_table.log; then \
	  cat $(PIN_FAILS)/pin_table.log; echo "pin_table failed the block without db_valid for another reason"; exit 1; \
	else echo "pin_table failed the block without db_valid, as it must"; fi

# The kit's antenna deck made stricter at run time (no diode that only a higher metal joins counts) on each
# level's final GDS: a ratio above 1.1 times the limit fails, one within it is listed by net. The top's GDS
# holds the partitions, so its markers may lie in either database. Not run in CI (the top takes about 40 min).
ANTENNA_THREADS ?= 4

antenna-strict:
	scripts/antenna_strict.sh --level swa_stream --db swa_stream=build/swa_stream/eco.odb --threads $(ANTENNA_THREADS)
	scripts/antenna_strict.sh --level swa_top --db swa_top=build/swa_top/eco.odb --db swa_stream=build/swa_stream/eco.odb \
	  --threads $(ANTENNA_THREADS)

$(SCRIPTS_OUT)/cases/antenna_case.gds: tests/cases/antenna_strict_long_wire.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) $< $@

antenna-strict-fails: $(SCRIPTS_OUT)/cases/antenna_case.gds
	@mkdir -p $(SCRIPTS_OUT)
	$(call expect_failure,antenna_strict,scripts/antenna_strict.sh --level antenna_case --gds $< --top antenna_case \
	  --out $(SCRIPTS_OUT)/antenna_strict_fails --threads 2,$(SCRIPTS_OUT)/antenna_strict_fails.log,\
	  gates joined by long Metal1 wires without diodes,FAIL antenna_case: 1 gates above 220)
	@grep -q "^within	Ant.b_Metal1	210.0	" $(SCRIPTS_OUT)/antenna_strict_fails/markers.tsv || \
	  { echo "antenna_strict did not list the gate at ratio 210"; exit 1; }
	@echo "antenna_strict listed the gate at ratio 210, as it must"
