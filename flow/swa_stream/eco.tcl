# Only the drivers of the SRAM macros' inputs are sized, up to this extracted slew, so that the ports keep
# the timing that the top reads. The macros allow 0.5952 ns, and sign-off reads 10% more here, since its
# extraction has 1.12 times the flow's capacitance.
set macro_input_slew 0.4
