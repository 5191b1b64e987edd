REF_DIR := build/ref
REF_SOURCES := $(wildcard rtl/*.sv) $(wildcard rtl/sky130/*.sv)

.PHONY: ref
ref: $(REF_DIR)/swa_top_sky130.v

$(REF_DIR)/swa_top_sky130.v: flow/ref/synth_ref.tcl $(REF_SOURCES)
	mkdir -p $(REF_DIR)
	yosys -q -c flow/ref/synth_ref.tcl -l $(REF_DIR)/synth_ref.log
	awk '$$NF == "cells" || /sky130_sram/' $(REF_DIR)/swa_top_sky130_cells.rpt
