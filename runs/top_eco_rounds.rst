Top ECO: sign-off's parasitics and a second round
=================================================

The ECO of the top built at commit dccde52 left three kinds of miss at sign-off::

   fail setup/func/slow_1p08V_125C: -0.117 ns, u_stream0/rd_valid to u_router/stage_last; 2 endpoints
   fail slew/func/slow_1p08V_125C: 6 pins over; worst 3.053 ns (at most 2.507), partition diodes of u_stream2 scan_in
   fail capacitance/func/slow_1p08V_125C: 1 pins over; u_cpl/u_mem/place8583/X 305.9 fF (at most 300)

Five trials ran the ECO script on the same routed database (``final.odb`` of that build), each followed by
``signoff run signoff/swa_top.toml --only slack,electrical,antenna`` on its result. Each trial kept the
changes of the one before.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - setup (ns)
     - hold (ns)
     - slew and load
     - antenna
   * - 1
     - new clock-balance nets routed globally before timing repair, no wire over 1,500 um, drivers of the SRAM
       inputs sized to 0.4 ns, hold margin 0.1 ns
     - -0.052
     - -0.023
     - 2 pins at 320.8 fF
     - 1 net left after three rounds
   * - 2
     - timing repair without buffer removal, slow drivers on failing paths sized up
     - -0.047
     - -0.022
     - 2 pins at 322.3 fF
     - passes
   * - 3
     - every driver over 80% of its load limit sized up, scan hops under 0.25 ns delayed, up to five antenna
       rounds
     - -0.044
     - -0.017
     - passes
     - passes
   * - 4
     - a buf_4 behind a slow gate that has no larger size, scan hops under 0.15 ns
     - +0.049
     - -0.023
     - passes
     - passes
   * - 5
     - routed parasitics only on nets whose pins are unchanged
     - -0.088
     - +0.006
     - 1 pin at 0.720 ns
     - passes

Causes
------

Setup. The path from ``fetch_req_valid`` to ``u_router/fetch_req_ready`` ends in an a221oi_1 that drives 95 fF of
routed wire at 1.89 ns of slew. The kit has no larger a221oi, so timing repair could only rebuffer it, and the
global route that it restores for that net misses a pin (RSZ-0074). Its buffer removal then took out a buffer
and left the path 0.17 ns worse. The ECO now puts a buf_4 beside such a gate and lets timing repair only size
cells.

Hold. The scan hop from ``u_index/beat_data[31]`` to the SCD of ``u_index/word0_q[29]`` missed by 0.023 ns at sign-off
and showed +0.23 ns in the ECO. Design repair had split the register's output net, which keeps its name on the
driver's side, and the routed SPEF read back onto it the whole old wire, so the flow saw 0.42 ns of clock-to-Q
delay where sign-off saw 0.16 ns. The ECO now reads the routed parasitics only onto nets whose pins are those
they had when routed, and delays every scan hop under 0.15 ns of hold slack with a dlygate4sd1_1 beside its SCD
pin. A hop carries no functional path and shifts at 40 ns.

Load. A chain of buf_1 cells to the CQ macro carries 0.28 pF of routed wire each. Design repair passed them, so
every driver over 80% of its limit (0.3 pF for each unit of drive) now takes the next size.

Trial 5 read the flow's extraction unscaled. Sign-off scales capacitance by 1.12 at slow and by 0.88 at fast
(the ``*C_UNIT`` of its SPEF), and a clock gate enable in u_router, reached through three weak cells on long
wires, read 0.3 ns better in the flow than at sign-off. A data pin of the index macro also reached 0.72 ns
after its net was routed again round the macro.

Fix
---

The ECO reads every SPEF with sign-off's scale for its corner, and runs a second round on the extraction of the
first round's routes. That round only sizes cells and adds hold and scan-hop delay cells, with 0.05 ns of setup
and 0.03 ns of hold margin, so few nets are routed again. Setup repair sizes cells only, in both rounds. The
margins for slew and load fell from 20% to 10%, since the scale is now explicit. The result of the rebuilt ECO
is in :doc:`table`.

Result
------

The ECO of commit 6758210 ran through ``make LEVEL=swa_top eco`` on the routed top of commit dccde52, and the
sign-off command ran in full on it::

   fail setup/func/slow_1p08V_125C: -0.074579 ns (at least 0), u_clkctl/g_branch[0].idle_count[3]$_DFFE_PN0P_/Q
        to u_router/_3344_/GATE; 1 of 8479 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.03918 ns (at least 0), u_index/read_q[3]$_DFF_PN0_/Q to
        u_index/word0_q[3]$_DFF_PN0_/D; 2 of 8451 endpoints miss
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_index/u_mem/u_macro/A_DIN[15] 0.7168 ns (at most 0.5952)

.. list-table::
   :header-rows: 1

   * - sign-off of the top's ECO database
     - commit dccde52
     - commit 6758210
   * - setup, slow
     - -0.117 ns, 2 endpoints
     - -0.075 ns, 1 endpoint
   * - hold, fast
     - +0.083 ns
     - -0.039 ns, 2 endpoints
   * - slew, slow
     - 6 pins, worst 3.053 ns
     - 1 pin, 0.717 ns
   * - capacitance, slow
     - 1 pin, 305.9 fF
     - passes
   * - antenna, routing, LVS
     - pass
     - pass

All three misses were read as met by the second round, on the flow's extraction scaled as sign-off scales it.
The setup path runs through three cells on long wires (a register's Q at 1.11 ns of slew, a nor3_1 and a nand3_1
at about 1.2 ns) and was 0.05 ns over the second round's margin, which sizes only paths under it. The hold
endpoints capture on u_index's gated branch 0.54 ns after their launch, and the slew pin's net was routed again
round the macro in the second round after its driver had been checked. The router left two markers against VSS
on Metal5 on ``u_index/mem_wdata[14]`` next to the index macro, which sign-off's routing check and LVS both
pass. The DRC deck passed this GDS in 85 minutes.

The three readings of the hold path disagree: +0.022 ns in the ECO's second round, -0.103 ns in the flow's
final report of the ECO database (extraction unscaled) and -0.039 ns at sign-off. Not run: a third round, or a
comparison of the flow's extraction with sign-off's on these nets.

The project's own scripts on the new ECO databases (``make -k scripts``):

.. list-table::
   :header-rows: 1

   * - script
     - commit dccde52
     - commit 6758210
   * - clock skew, slow (limit 0.7 ns)
     - 0.655 ns
     - 0.828 ns
   * - flat timing, hold at fast
     - +0.038 ns
     - -0.103 ns
   * - idle power (limit 15%)
     - 16.9%
     - 16.3%
   * - final cells, all levels
     - 101,936
     - 103,731

The clock balance of the ECO read the latest register at 4.291 ns instead of 4.337 ns and delayed 142 clock
nets instead of 350, and the partitions' clock pins now reach 2.177 ns against 2.389 ns before. The skew script
reads the flow's nominal extraction, where the earliest register sits 0.828 ns below the latest. Why the
balance on the scaled parasitics delays so many fewer nets was not looked into. The hold miss at u_index is on
the same branches, so both probably have one cause.

Escaped names and late clock branches (commit 5e2f259)
------------------------------------------------------

The setup path that sign-off failed runs from ``u_clkctl/g_branch[0].idle_count[3]``, whose Q sign-off read
driving 202 fF at 1.04 ns of slew. On the ECO database, OpenSTA with the ECO's own SPEF read 18 fF on the same
net and 2.087 ns of slack on the path. The ECO's SPEF filter kept a net's routed parasitics only where its
database name equalled its SPEF name with the escapes removed, but the database escapes a bracket inside a name
(``u_clkctl/g_branch\[0\].idle_count\[3\]``). On the last extraction of a trial ECO it dropped 6,357 of 27,435
nets, clock nets such as ``clknet_1_1__leaf_u_ahb\/_1101_`` among them, so the ECO timed them on global-route
estimates or on pin loads alone. Both sides are now compared without escapes; the ECO of commit 5e2f259 reads
27,212 of 27,212 nets of its last extraction.

The skew script's tables showed six registers of ``u_cmd`` 0.2 ns after any other register of both levels and
the gated branch of ``u_index`` next to them, each behind one or two buf_2 or buf_1 delay buffers that the tree
stage had put in on placement estimates. Before it adds delay, the ECO now sizes such buffers on the latest
register's clock path to buf_8 while that makes the latest arrival earlier (three buffers, latest arrival
4.543 to 4.394 ns with derates at slow). A third round runs where the second round's extraction still shows a
miss or an SRAM input over 0.4 ns, and the later rounds keep 0.08 ns of hold margin.

.. list-table::
   :header-rows: 1

   * - ``signoff run signoff/swa_top.toml --only slack,electrical,antenna,routing,clocks``
     - ECO of commit 6758210
     - trial: new clock step and rounds, old SPEF filter
     - ECO of commit 5e2f259
   * - setup, slow
     - -0.075 ns, 1 endpoint
     - -0.038 ns, 1 endpoint (the same path)
     - +0.219 ns
   * - hold, fast
     - -0.039 ns, 2 endpoints
     - +0.003 ns
     - +0.114 ns
   * - slew and load
     - 1 SRAM data pin at 0.717 ns
     - passes
     - passes
   * - antenna, routing, clocks
     - pass
     - pass
     - pass

The trial ran ``flow/steps/eco.tcl`` on the same routed database in a scratch folder; the last column is
``make LEVEL=swa_top eco`` at commit 5e2f259, whose worst hold in the flow's final report is +0.169 ns at slow
and +0.101 ns at fast, against -0.103 ns at fast before.
