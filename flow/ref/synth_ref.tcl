yosys -import

set root [file normalize [file join [file dirname [info script]] .. ..]]
set out [file join $root build ref]
file mkdir $out

# kit views
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set cells $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set srams [list \
  $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]

read_liberty -lib $cells
foreach lib $srams {
  read_liberty -lib $lib
}

# same rtl as the IHP flow, sky130 wrappers in place of rtl/ihp
set sources [concat [lsort [glob $root/rtl/*.sv]] [lsort [glob $root/rtl/sky130/*.sv]]]
read_slang --threads 2 --top swa_top --ignore-assertions -I $root/rtl {*}$sources
setattr -unset init
hierarchy -check -top swa_top

# Every macro is kept, because opt_clean would remove a macro half whose outputs are unused and
# the reference netlist must hold the same memories as the IHP netlist.
setattr -set keep 1 t:sky130_sram_*

# generic synthesis
synth -top swa_top -flatten -noabc

# mapping
# The probe and lpflow cells are kept out as in the kit's own flow settings, because they carry
# metal on every layer or need a second supply.
dfflibmap -liberty $cells -dont_use *probe* -dont_use *lpflow*
setundef -zero
abc -D 9700 -liberty $cells -dont_use *probe* -dont_use *lpflow*
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
opt_clean -purge

# checks
# 8 buffer memories of 4 macros, 2 queue and index memories of 2, and the completion queue of 2
select -assert-count 36 t:sky130_sram_2kbyte_1rw1r_32x512_8
select -assert-count 2 t:sky130_sram_1kbyte_1rw1r_32x256_8
check -assert -mapped

# cell count and netlist
tee -o $out/swa_top_sky130_cells.rpt stat -liberty $cells -liberty [lindex $srams 0] -liberty [lindex $srams 1]
tee -q -o $out/swa_top_sky130_cells.json stat -json -liberty $cells -liberty [lindex $srams 0] -liberty [lindex $srams 1]
write_verilog -noattr -noexpr -nohex -nodec $out/swa_top_sky130.v
