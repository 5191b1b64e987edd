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

.PHONY: scripts scripts-fails count-cells count-cells-fails four-state four-state-netlist four-state-fails \
  skew skew-fails flat-timing flat-timing-fails idle-power idle-power-fails scan-shift scan-shift-fails \
  trace trace-fails

scripts: count-cells four-state four-state-netlist skew flat-timing idle-power scan-shift trace
	@echo "scripts: every script passed"

scripts-fails: count-cells-fails four-state-fails skew-fails flat-timing-fails idle-power-fails scan-shift-fails trace-fails
	@echo "scripts: every script failed its bad input"

# placed cells and utilization of each level and of all levels
count-cells:
	STREAM_DB=build/swa_stream/$(STREAM_STAGE).odb TOP_DB=build/swa_top/$(TOP_STAGE).odb \
	  $(OPENROAD_SCRIPT) scripts/count_cells.tcl

$(SCRIPTS_OUT)/cases/swa_top_lost_partition.odb: build/swa_top/$(TOP_STAGE).odb tests/cases/swa_top_lost_partition.tcl
	@mkdir -p $(@D)
	IN_DB=$< OUT_DB=$@ $(OPENROAD_SCRIPT) tests/cases/swa_top_lost_partition.tcl > $@.log 2>&1

count-cells-fails: $(SCRIPTS_OUT)/cases/swa_top_lost_partition.odb
	@if STREAM_DB=build/swa_stream/$(STREAM_STAGE).odb TOP_DB=$< $(OPENROAD_SCRIPT) scripts/count_cells.tcl; then \
	  echo "count_cells passed a top with three partitions"; exit 1; \
	else echo "count_cells failed the top with three partitions, as it must"; fi

# no control output unknown after reset, on the RTL and on the final netlists
four-state:
	scripts/four_state.sh

four-state-netlist:
	scripts/four_state.sh --netlist $(TOP_NETLIST) --netlist $(STREAM_NETLIST) --build $(SCRIPTS_OUT)/four_state_netlist

four-state-fails:
	@if scripts/four_state.sh --netlist tests/cases/four_state_unreset_output.v --build $(SCRIPTS_OUT)/four_state_fails; then \
	  echo "four_state passed an output without reset"; exit 1; \
	else echo "four_state failed the output without reset, as it must"; fi

# core clock skew and insertion delay over both levels
skew:
	SKEW_STREAM_DB=build/swa_stream/$(STREAM_STAGE).odb SKEW_TOP_DB=build/swa_top/$(TOP_STAGE).odb \
	  SKEW_STREAM_SPEF=$(STREAM_SPEF) SKEW_TOP_SPEF=$(TOP_SPEF) $(OPENROAD_SCRIPT) scripts/skew.tcl

skew-fails: $(SCRIPTS_OUT)/cases/swa_top_lost_partition.odb
	@if SKEW_STREAM_DB=build/swa_stream/$(STREAM_STAGE).odb SKEW_TOP_DB=$< SKEW_OUT=$(SCRIPTS_OUT)/skew_fails \
	  $(OPENROAD_SCRIPT) scripts/skew.tcl; then \
	  echo "skew passed a top with three partitions"; exit 1; \
	else echo "skew failed the top with three partitions, as it must"; fi

# Flat timing reads the final netlists and parasitics. With FLAT_ESTIMATE=1 it reads the databases of
# SCRIPTS_STAGE instead and estimates parasitics from their placement.
ifeq ($(FLAT_ESTIMATE),1)
FLAT_INPUTS := FLAT_STREAM_DB=build/swa_stream/$(STREAM_STAGE).odb FLAT_TOP_DB=build/swa_top/$(TOP_STAGE).odb
else
FLAT_INPUTS := FLAT_STREAM_V=$(STREAM_NETLIST) FLAT_TOP_V=$(TOP_NETLIST) FLAT_STREAM_SPEF=$(STREAM_SPEF) FLAT_TOP_SPEF=$(TOP_SPEF)
endif

flat-timing:
	$(FLAT_INPUTS) $(STA_SCRIPT) scripts/flat_timing.tcl

flat-timing-fails: $(SCRIPTS_OUT)/cases/swa_top_lost_partition.odb
	@if FLAT_STREAM_DB=build/swa_stream/$(STREAM_STAGE).odb FLAT_TOP_DB=$< FLAT_OUT=$(SCRIPTS_OUT)/flat_timing_fails \
	  FLAT_MODES=func FLAT_CORNERS=slow_1p08V_125C $(STA_SCRIPT) scripts/flat_timing.tcl; then \
	  echo "flat_timing passed a top with three partitions"; exit 1; \
	else echo "flat_timing failed the top with three partitions, as it must"; fi

# idle against sustained standard-cell power, on the final netlists
idle-power:
	POWER_STREAM_V=$(STREAM_NETLIST) POWER_TOP_V=$(TOP_NETLIST) POWER_STREAM_SPEF=$(STREAM_SPEF) POWER_TOP_SPEF=$(TOP_SPEF) \
	  $(STA_SCRIPT) scripts/idle_power.tcl

idle-power-fails:
	@if POWER_STREAM_V=$(STREAM_NETLIST) POWER_TOP_V=$(TOP_NETLIST) POWER_STREAM_SPEF=$(STREAM_SPEF) POWER_TOP_SPEF=$(TOP_SPEF) \
	  POWER_IDLE_SAIF=tests/cases/idle_power_foreign.saif POWER_OUT=$(SCRIPTS_OUT)/idle_power_fails \
	  $(STA_SCRIPT) scripts/idle_power.tcl; then \
	  echo "idle_power passed an idle activity of another design"; exit 1; \
	else echo "idle_power failed the idle activity of another design, as it must"; fi

# every scan chain of both levels shifted through
scan-shift:
	scripts/scan_shift.sh --level swa_stream --netlist $(STREAM_NETLIST)
	scripts/scan_shift.sh --level swa_top --netlist $(TOP_NETLIST) --netlist $(STREAM_NETLIST)

scan-shift-fails:
	@if scripts/scan_shift.sh --level swa_stream --netlist tests/cases/scan_shift_gate_test_low.v --chains none \
	  --build $(SCRIPTS_OUT)/scan_shift_fails; then \
	  echo "scan_shift passed a chain behind a gate with its test pin tied low"; exit 1; \
	else echo "scan_shift failed the chain behind a gate with its test pin tied low, as it must"; fi

# the sustained workload's port trace, IHP against the sky130 reference
trace:
	scripts/trace.sh --ihp $(TOP_NETLIST) --ihp $(STREAM_NETLIST) --ref $(REF_NETLIST)

trace-fails:
	@if scripts/trace.sh --ihp $(TOP_NETLIST) --ihp $(STREAM_NETLIST) --ref $(REF_NETLIST) \
	  --edit tests/cases/trace_swapped_doorbell_bits.pl --build $(SCRIPTS_OUT)/trace_fails; then \
	  echo "trace passed a netlist with two doorbell bits swapped"; exit 1; \
	else echo "trace failed the netlist with two doorbell bits swapped, as it must"; fi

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
