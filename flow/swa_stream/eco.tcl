# Only the drivers of the SRAM macros' inputs are sized, up to this extracted slew, so that the ports keep
# the timing that the top reads. The macros allow 0.5952 ns, and sign-off reads 10% more here, since its
# extraction has 1.12 times the flow's capacitance.
set macro_input_slew 0.4

# In test mode rst_core_n resets the capture side directly, through the test-mode mux that drives
# keep_reset_n, and shift gives that path the partition's 8 ns of the period. Design repair at placement
# builds the net's tree of about 190 buffers from buf_1, ten deep, and in build K it missed in shift by
# 0.67 ns at the slow corner. The net is static in functional mode, so its buffers are sized up here.
set buffer_tree_nets {keep_reset_n}
set tree_buffer_cell sg13g2_buf_4
