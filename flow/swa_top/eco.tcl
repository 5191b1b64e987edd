# Repair margins of the first ECO round on the routed top, and of the later rounds on its extraction. A
# u_index hold path read +0.022 ns in the second round of commit 6758210 and -0.039 ns at sign-off, so the
# later rounds keep 0.08 ns of hold.
set setup_margin 0.2
set hold_margin 0.1
set final_setup_margin 0.05
set final_hold_margin 0.08
set repair_on_routes 1

# The ECO reads its parasitics scaled as sign-off does, so the slew and load margins only cover the change
# from global to detailed routes.
set slew_margin 10
set cap_margin 10

# Two scan_in nets of 4.7 mm from the south scan ports met the slew limit at their driver only, and their
# far pins missed it at sign-off, so no routed wire is left longer than this (um).
set max_wire_length 1500

# The SRAM inputs allow 0.5952 ns, and the drivers in front of them are sized as in the partition.
set macro_input_slew 0.4
# The SRAM outputs allow 64 fF (pF here), and the ECO reads its parasitics scaled as sign-off does.
set macro_output_cap 0.058

# Window below the latest register that the routed tree is balanced to, in the ECO's derated view. The skew
# script read 0.686 and 0.701 ns over both levels in builds N and O, whose balance used 0.6, so the window
# keeps 0.15 ns inside the 0.7 ns limit.
set clock_balance_window 0.55

# Useful skew for registers that capture from a core input (flow/swa_top/eco_clock.tcl): the flat-timing
# setup slack that it aims for (flat timing read the address-phase paths 0.165 ns worse than sign-off in
# build K, where the ECO put the difference of the means at 0.046 ns), the slack left on the paths that such
# a register launches and its hold slack left at fast, in ns, and the delay cells' delay at fast over their
# delay at slow (0.43 for dlygate4sd2_1 and dlygate4sd3_1, 0.5 for buf_8 in the sign-off reports of build K).
set useful_skew_margin 0.25
set useful_skew_launch_keep 0.3
set useful_skew_hold_keep 0.12
set useful_skew_fast_ratio 0.45
# Sign-off holds the registers on port paths within 0.5 ns of the mean clock arrival, and build L's chain on
# u_ahb/file_term[0] reached 0.521 ns.
set useful_skew_port_window 0.4
# The ECO read the chains' delay short by 0.12 to 0.16 ns against the skew script and sign-off in build M, so
# the upper bounds of a chain's clock arrival keep this much below them (ns). Without it u_ahb/file_term[0]
# reached 0.510 ns after the mean and the skew over both levels 0.736 ns.
set useful_skew_chain_allowance 0.15

# Latest arrival at a partition's clock pin that the balance may delay it to, in its derated view, which
# reads about 5% later than the skew script. Without it a pin reached 2.509 ns against the limit of 2.5.
set partition_pin_limit 2.5


# Cells on a path under the setup margin that drive their wire slower than this are sized up (ns).
set slow_driver_slew 1.0

# Hold margin of the scan hops (Q to SCD), as on the functional paths of the later rounds. The ECO reads
# its parasitics scaled as sign-off does, and 0.15 ns put a delay cell on 768 hops.
set scan_hold_margin 0.08
