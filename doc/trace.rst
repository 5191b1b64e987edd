Trace comparison
================

The IHP netlists are compared cycle for cycle with a sky130 reference netlist synthesized from the same RTL.
Both run the sustained workload of the testbench, and the ports of ``swa_top`` are written once every core
cycle and compared line by line. The comparison shows that the port to IHP SG13G2, with its wrappers, scan,
clock gates and ECO, has not changed what the design does at its ports. ``make trace`` runs it
(``scripts/trace.sh``).

Netlists
--------

.. list-table::
   :header-rows: 1

   * - side
     - netlists
     - made by
   * - IHP
     - ``build/swa_top/eco.v`` and ``build/swa_stream/eco.v``, the ECO netlists of both levels
     - the flow, ``make LEVEL=swa_stream eco`` and ``make LEVEL=swa_top eco``
   * - reference
     - ``build/ref/swa_top_sky130.v``, flat, sky130 standard cells and SRAM macros
     - ``make ref``, with the wrappers of ``rtl/sky130`` in place of those of ``rtl/ihp``

The netlists compared below come from build J, ``make signoff`` with ``--release`` from a clean checkout of
commit 0619578 with an empty build folder, which is the build of release 1.1 (run record *Build J: release
1.1*). Both netlists, IHP and sky130, are built from the RTL of that commit.

Workload and clocks
-------------------

The run is the testbench's ``sustained`` run (``+test=sustained``). After a lead-in, four genlocked cameras send
two frames of two whole blocks each at full rate, and the SSD model fetches with mixed read sizes and holds
back completions. Both netlists are built with Verilator from the kit's functional cell models, without
delays, and run the same bench.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - start
   * - ``clk_core``
     - 9.7 ns
     - 0
   * - ``clk_cam0``
     - 13.468 ns
     - 1.001 ns
   * - ``clk_cam1``
     - 13.468 ns
     - 2.229 ns
   * - ``clk_cam2``
     - 13.468 ns
     - 3.457 ns
   * - ``clk_cam3``
     - 13.468 ns
     - 4.685 ns

Each clock starts low and toggles every half period after its start.

Without delays, a camera edge that fell on a core edge could let the two netlists take a Gray pointer in
different cycles, and the traces would differ with both designs correct (design review, R10). The camera
starts are odd in picoseconds and both half periods (4,850 ps and 6,734 ps) are even, so every camera edge lies
an odd number of picoseconds from time zero and every core edge an even number, and no two meet.

Ports compared
--------------

``tests/trace_probe.sv`` is bound into ``swa_top`` and writes one line at each falling edge of ``clk_core``,
where both netlists have settled. Inputs are traced as well as outputs, because the bench answers what the
design drives, and a difference in an input shows a difference that reached the bench.

.. list-table::
   :header-rows: 1

   * - column
     - ports
   * - ``rst_core_n``
     - ``rst_core_n``
   * - ``ahb_in``
     - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - the same ports
   * - ``cam0`` to ``cam3``
     - ``rst_camN_n``, ``camN_data``, ``camN_valid``, ``camN_eol``, ``camN_eof``
   * - ``fetch_req``
     - ``fetch_req_valid``, ``fetch_req_addr``, ``fetch_req_beats``, ``fetch_req_tag``
   * - ``fetch_req_ready``, ``fetch_rsp_valid``, ``fetch_rsp_data``, ``fetch_rsp_tag``, ``fetch_rsp_last``,
       ``fetch_rsp_error``
     - the same ports
   * - ``cpl_in``
     - ``cpl_valid``, ``cpl_addr``, ``cpl_data``
   * - ``cpl_ready``, ``db_valid``, ``db_cq``, ``db_value``
     - the same ports

The clocks and the test ports (``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``) are not traced. The
comparison fails on any differing line, on a trace that ends early, on a run without a bench verdict, or on
fewer than 1,000 cycles.

Result
------

``make trace`` ran inside ``make signoff`` on build J (commit 0619578), with Verilator 5.046, and printed:

.. code-block:: text

   trace: IHP build/swa_top/eco.v build/swa_stream/eco.v: BENCH PASS
   trace: sky130 build/ref/swa_top_sky130.v: BENCH PASS
   FIGURE trace_cycles 15330
   FIGURE trace_differing_cycles 0
   trace: 15330 cycles, every port equal
   trace PASS

Every port is equal in all 15,330 core cycles, and the bench passes on both netlists.

Bad inputs
----------

The comparison must fail on a netlist that differs from the reference. Each bad input is a Perl edit in
``tests/cases/``, which ``scripts/trace.sh --edit`` applies to copies of the IHP netlists before the run.

.. list-table::
   :header-rows: 1

   * - target
     - edit
     - result
   * - ``make trace-fails``
     - ``trace_swapped_doorbell_bits.pl`` swaps the drivers of ``db_value[0]`` and ``db_value[1]``
     - fails at commit 732d591, first at cycle 3,668 on ``db_value``, 11,658 of 15,338 cycles differ
   * - ``make trace-fails-gate``
     - ``trace_slba_and_to_or.pl`` turns the AND2 ``u_cmd/_5314_``, which loads bit 4 of the command's
       starting LBA, into an OR2 and changes no other gate
     - fails at commit bef748e, first at cycle 6,525 on ``fetch_rsp_data``, 8,812 of 15,338 cycles differ

In the one-gate case the first difference is bit 68 of ``fetch_rsp_data``, bit 4 of the SLBA in the SQ entry
that the SSD model fetches for block 1 of stream 0. It reads 0 from the IHP netlist and 1 from the reference
(LBA 0x12340000010).

.. code-block:: text

   cycle 6525: fetch_rsp_data (00000123400000000000004280043000 against 00000123400000100000004280043000)
   cycle 6528: fetch_req (045a8764 against 108008d5) cpl_in (15b5e705c39d5f6c505afa55b66ca605b19b against 09c7fa55b66ca605b19b08fa55b508d9ad64)
   trace: 8812 of 15338 cycles differ, see build/scripts/trace_fails_gate/differences.txt
   trace FAIL

The bench fails on the edited netlist as well (``SQ entry 4 is wrong for stream 0 block 1``), and passes on
the reference.

A changed reference must fail too. The top's sign-off configuration holds this as a fault that is planted only
in release runs. ``tests/faults/trace_reference_three_stages.patch`` gives the sky130 synchronizer a third
stage, ``make ref`` rebuilds the reference and ``make trace`` runs on it. Planted by the sign-off command's
fault check on the tree of commit 732d591, the trace first differs at cycle 23, where the reference leaves
reset a cycle later (``ahb_hreadyout`` and ``fetch_req_ready``). 15,091 of 15,323 cycles differ, and the bench
passes on both netlists. The same check's run without the fault gives 15,338 cycles, all equal. In build J's
release run of ``swa_top`` the fault check passed 1 of 1 in 24 minutes: the trace failed on the changed
reference, as it must.
