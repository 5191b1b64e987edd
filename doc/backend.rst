Back end
========

Both levels are taken from the placed database to GDS by the same stages, each a Tcl file in ``flow/steps/``
with the level's own settings in ``flow/swa_stream/`` and ``flow/swa_top/``. Every stage writes
``build/LEVEL/N_stage.odb`` and is redone by make only when the content of one of its inputs changes.

.. list-table::
   :header-rows: 1

   * - make target
     - stage
     - result
   * - ``stitch``
     - scan chains stitched by location
     - ``6_stitch.odb``, ``scan_chains.tsv``
   * - ``cts``
     - clock trees, then setup and hold repair at both corners
     - ``7_cts.odb``
   * - ``route``
     - global route, repair, antennas, fill, detailed route
     - ``final.odb``, ``final.def``, ``final.v``
   * - ``eco``
     - ECO on the routed database: the top's slew, load, clock balance and timing repair, the partition's
       drivers into its macros and its capture-side reset tree
     - ``eco.odb``, ``eco.def``, ``eco.v``
   * - ``gds``
     - stream-out of the ECO database with the kit's cells and macros, and at the top the partition's GDS
     - ``final.gds``
   * - ``final-report``
     - slack at slow and fast in func and shift, with extracted parasitics
     - ``final_report.txt``
   * - ``eco-report``
     - the same for the ECO database
     - ``eco_report.txt``
   * - ``abstract``
     - views of the routed partition for the top
     - ``swa_stream.lef``, ``swa_stream_CORNER.lib``
   * - ``handoff``
     - hand-off views of both levels and of the sky130 reference
     - ``build/handoff/LEVEL/``
   * - ``signoff``
     - both levels built, then the sign-off command on the partition and the top
     - ``build/signoff/LEVEL/``

Scan chains
-----------

The scan stage swaps every flop for its scan twin and writes a plan of chains, one clock domain and at most
512 flops each, on the scan ports that the RTL leaves free (``2_scan.chains.tsv``). After placement the flops of
each domain are cut into as many strips, west to east, as the domain has chains. A chain runs north through the
west half of its strip and back south through the east half, row band by row band, so that it starts and ends
near the scan pins on the port edge. A chain ends only on a flop whose output, followed through buffers,
reaches neither a port nor a synchronizer's first stage, and is itself no first stage (``u_stage1`` of
swa_sync). Otherwise a crossing's source would gain a second load at a scan port. A flop that breaks the rule is
moved from the end of the order.
Each scan input gets a port buffer at its pin, and each scan output is driven by the last flop of its chain.
``scan_chains.tsv`` lists every chain in shift order (chain, order, instance) for the scan shift simulation.

At the top, ``scan_in`` and ``scan_out`` bits 0 to 39 are wired to the partitions by the RTL, ten chains
each, and the top's own flops take bits 40 to 47.

Clock tree
----------

The tree is built with leaves clustered by 8 and buffers every 100 um, because Liberty limits every net of
the kit to a fanout of 8, clock nets too. The tree builder still leaves a few branch buffers with 16 loads. Each
of these gets a twin of the same cell beside it that takes the half of the loads farther along the longer side
of their box, which keeps the branch's depth and cell. Synthesis leaves one tie cell for each module, and the
macros' BIST and mask inputs load it more than a hundred times, so every tie load gets a tie cell of its own
before the tree is built.

After the tree the SDC is read again with ``::clock_tree_built`` set, since the port budgets count from the
mean clock arrival of the built tree. ``scan_en`` is then released from case analysis for the repair, so that
the stitched chains, which only mode shift times, get hold repair and the enable gets a buffer tree. Setup
is repaired with a margin of 0.05 ns and hold at both corners with a margin of 0.1 ns, because the macros'
hold time grows with the sharp slews of the extracted wires. In the partition, hold repair here and on the
global routes must leave 0.05 ns of setup slack, because the partition's ECO changes no port path. A 0.6 ns hold
cell had taken all the slack of ``cfg_enable``'s port register in the trial of commit e81326f.

At the top each partition's root gate stands in the middle region 45 um in front of the partition's
``clk_core`` pin, and the command gate at the centre of the registers that it clocks. The tree builder leaves
a net with a single sink unbuffered, so a gate at the centre of the middle region drove up to 1.5 mm of wire to
its partition. Each gate's enable register and its inverter are placed beside the gate before the tree is
built. The register only copies a value that u_clkctl decided a cycle earlier, so it may stand away from the
rest of u_clkctl, and it is a sink of the balanced tree like every other core register. The top's buffers
stand 300 um apart, against 100 um in the partition, because the top's trunk runs for millimetres.

The tree builder balances a partition's ``clk_core`` pin as if it were a register, and gated against free
branches only coarsely, so ``flow/swa_top/clock.tcl`` rebalances the top's tree after it. The builder's delay
chains (strings of buf_16) are removed, each gate drives its branch through a buf_8 beside it, and registers
more than 120 um from their leaf buffer are grouped, up to eight within 60 um, behind a buffer of their own.
Delay cells (dlygate4sd1 to dlygate4sd3, buf_1, buf_2) then go in front of every branch that arrives early,
bottom up, on the placement estimate with the clock wires on Metal4 and Metal5, which came within 0.08 ns (one
sigma) of the routed arrivals of the gate groups. A partition counts with the latency inside it, read from its
final report, and its pin is held to 2.3 ns.

Routing
-------

Signals route on Metal2 to Metal5 in the partition and up to TopMetal1 at the top. Global routing keeps 65% of
Metal2, 50% of Metal3 and 15% of the layers above free for the detailed router, because Metal2 and Metal3
carry the pin access. Setup, hold and electrical repair run again on the global routes, and the design is then
routed globally afresh, because the incremental update stopped inside ``repair_timing`` at the top on a corrupt
edge count (GRT-0228). At the top, slew and load are repaired once more on these fresh routes, within an
incremental global route, with margins of 30% and 20%, because the fresh routes of some u_router nets went
round the macros at three times their pin spread. The variable ``DETAILED_ROUTE_END_ITER`` stops the detailed router after that many
passes, for a first look at a level that converges slowly. Antenna
violations are repaired with sg13g2_antennanp diodes after global routing and again after detailed routing,
when the fill is removed for the diodes and put back.

At the top, signals cross the three macros on Metal5 only. The kit's macro views obstruct Metal2 to Metal4 in
part, with gaps between the macros' own Metal4 supply pins, and TopMetal1 has few tracks between the grid's
straps and vias, so the grid stage adds routing obstructions on Metal2, Metal3, Metal4 and TopMetal1 over each
macro, after pdngen, leaving 2 um open along the pin edge.

The partition's abstract carries no antenna values, so at the top a diode is placed beside each input pin of
each partition and beside each gate that a partition drives, before global routing. An SRAM input's wire inside
the macro counts against its gate as well, and the drivers of the top's input ports lie outside its layout, so
at the top, once repair on the global routes is done, a diode is placed beside every SRAM input that no tie cell
holds and beside every gate that an input port drives. Placed after repair, no buffer comes between such a
diode and its gate. The partition's nets have stayed under the limit on the stricter deck (section Open items of
document *Integration*), so the partition places none of these.

Fill cells (sg13g2_fill_1 to sg13g2_fill_8) are placed before detailed routing, so that the router sees them.
The kit's decap cells are not used, because they break the Metal1 spacing rule.

ECO
---

``flow/steps/eco.tcl`` is a stage on the routed database of each level (``make LEVEL=swa_top eco``). It reads
the parasitics of the final report, one SPEF for each corner, and legalises with every unchanged cell locked.
The nets of new, resized or moved cells and the nets with a router violation lose their wires and are routed
again, with Metal5 over the macros taken out of the global router's capacity. A net with a violation is also
reconnected, because the incremental global router otherwise keeps its stored guide. Up to five rounds of
diodes follow. The stage writes ``eco.odb``, ``eco.def`` and ``eco.v``, which each level's GDS, sign-off
configuration and own scripts read.

At the top the ECO reads each SPEF with the capacitance scale that sign-off applies to its extraction (1.12 at
slow, 0.88 at fast), and only onto nets whose pins are those they had when routed. A net that repair has split
keeps the estimate of its new global route, because its routed wire would be read back onto the driver's side
alone. Net names are compared without their escapes, since the database escapes a bracket inside a name and
the SPEF a dot as well. The first round repairs slew and load on the routed wires with 10% margins and no wire over 1,500 um,
and sizes up every driver over 90% of its load limit (0.3 pF for each unit of drive). ``test_mode`` is released
from case analysis for this, since its port has no buffer and drives eleven loads over 5.5 mm. The routed tree
is then balanced once more (``flow/swa_top/eco_clock.tcl``). First, while the latest register of both levels
has a delay buffer of the tree stage (a buf_1 or buf_2 named ``clkdelay``) on its clock path, the slowest of
them takes a buf_8, as long as that makes the latest arrival earlier. Then each group of registers on one clock net that
arrives more than 0.55 ns before the latest register of both levels, and each partition clock pin whose
registers inside do, gets delay cells at the net's driver. The delay table rounds each chain down to the cells
that it holds, so the earliest registers stay up to 0.15 ns below that window, and a window of 0.6 ns gave
0.686 and 0.701 ns of skew over both levels in builds N and O (run record *Builds O to S: make signoff from a
clean checkout of main, and the top ECO after it*).

Last comes useful skew for the registers that capture from a core input. The constraints are read again, since
the input budgets count from the register that was nearest the mean when they were read. Each register whose
worst setup path starts at an input port and whose slack, less the input shift described below, is under 0.25
ns gets a chain of its own in front of its clock pin: a buf_8 at the leaf net's driver and delay cells. Its
delay is the least of what the 0.25 ns needs, the slack of the paths through the register's output less 0.3
ns, its hold slack at fast less 0.12 ns over 0.45 (the delay cells' delay at fast over their delay at slow),
the room below the latest register of both levels, and the room below 0.4 ns after the top's mean arrival,
since sign-off holds the registers on port paths within 0.5 ns of it. A register that asks for 0.06 ns or more
gets a chain. Two passes run, each after a global route of the nets made before it, because a net without a
route has no parasitics. Even so the ECO read each
chain 0.12 to 0.16 ns shorter than sign-off and the skew script did, so both upper bounds keep 0.15 ns below
them. The AHB-Lite address-phase decode into ``u_ahb/read_select`` is what this is for: a 12-cell cone from
``ahb_hsize`` and ``ahb_haddr`` whose registers were clocked up to 0.3 ns before the mean, with 1.2 ns of
slack on the paths that they launch into ``read_word``. Without the step, build K missed setup there by 0.163
ns at sign-off and by 0.328 ns in flat timing (run record *Builds L to N: useful skew at the AHB-Lite front
end*).

The new nets are routed globally before setup is repaired by sizing with 0.2 ns of margin. For this repair the inputs timed against ``clk_core`` count from the
mean clock arrival over the registers of both levels, with each partition's registers at its pin's arrival
plus the mean latency of its final report, where that mean is later than the top's own (0.150 ns later in
the build of commit 303402f).
Flat timing across the levels counts the input budgets from that mean, and three AHB input paths that passed
the top's sign-off had missed it by 0.032 ns. The level's own constraints are read again for its report. A cell on a path under that margin whose output slew exceeds 1.0 ns
takes the next size, or a buf_4 beside it where the kit has no larger size. Hold is repaired with 0.1 ns of
margin, every scan hop (Q to SCD) under 0.08 ns of hold slack gets a delay cell beside its SCD pin, and the
drivers of SRAM inputs are sized as in the partition. Hold repair can leave a few endpoints under its margin
(RSZ-0064), as it left the fetch address inputs into ``u_router/req_addr`` at -0.072 ns in that trial. Each
register data pin so left gets a delay cell beside it, dlygate4sd3 where its setup slack exceeds 1.5 ns and
dlygate4sd1 where it exceeds 0.6 ns. Repair re-estimates the nets that it reads, so in the later rounds this
step runs first, on the extraction, together with a buf_4 beside every SRAM output pin whose load exceeds
58 fF (the kit allows 64 fF, and an SRAM output has no larger size). The second round extracts the first round's routes and
repeats the sizing, hold and scan-hop steps with margins of 0.05 ns for setup and 0.08 ns for hold, and sizes
slow drivers on paths under the first round's 0.2 ns, so that few nets are routed again. Further rounds, the
same as the second and up to five in all, run only while the last round's extraction still shows a setup or
hold miss, an SRAM input over 0.4 ns or a driver within 10% of the slew limit.

Each round after the first, and the writing of the result, runs in an OpenROAD session of its own that reads
the database written by the round before it and keeps the first round's input shift. Run in the first
round's session, the second round's incremental global route did not repeat between runs from one routed top,
while the first round, which starts from a database read in, always did.

In the partition the ECO puts a delay cell beside each SRAM input pin under the level's hold margin of 0.05 ns,
and sizes up the drivers of SRAM input pins whose extracted slew exceeds 0.4 ns, two thirds of the macros' limit
of 0.5952 ns. Flat timing across both levels had read -0.018 ns of hold on ``A_DIN[28]`` of a partition's second
block macro in build I, where the partition's own sign-off read +0.007 ns. Sign-off read 0.634 ns on one address
pin, driven by a buf_1 through 0.07 pF that is mostly coupling to the neighbouring address nets, which the global
routes do not show. The ECO also sizes every buffer of the capture side's reset net ``keep_reset_n`` up to buf_4,
and its driver one size. In test mode that net carries ``rst_core_n`` to the capture side, and shift leaves the
path the partition's 8 ns of the 40 ns period. Design repair at placement builds its tree of about 190 buffers
from buf_1, up to ten deep, and in build K that path missed by 0.669 ns at the slow corner before the sizing. The
net is static in functional mode, where a synchronizer drives it. No other cell changes and no port path is
touched, so the partition's views, written from the routed database before the ECO, keep every timing arc of its
ports.

GDS and netlist
---------------

``final.v`` is written from the routed database without the fill cells. ``flow/steps/gds.py`` reads the
level's released DEF (``eco.def``) with the platform's KLayout technology and layer map, replaces every cell by its GDS from the PDK
(and, at the top, ``swa_stream`` by the partition's ``final.gds``), and writes ``final.gds``. The LEF files are
named by absolute path, because the technology file's own list counts from the DEF's folder and a wrong count
drops every via with only a warning. The script fails if a placed cell has no layout or if the GDS holds fewer
than 95% of the via references in the DEF.

Timing views of the partition
-----------------------------

Each Liberty view is written in an OpenROAD session that loads only its own corner, from parasitics that
OpenRCX extracts from the routed partition. With several corners loaded, the fast view takes the slow corner's
clock to output, which hides hold misses at the top. The SDC is read with ``::timing_views`` set, which drops
``set_driving_cell``, since the top counts its own drivers, and with ``::clock_tree_built`` set, so that the
view carries the partition's clock latency (``max_clock_tree_path``) that the top's tree balances against. The
LEF is written with ``write_abstract_lef -bloat_occupied_layers`` in the slow session.

The views are written from the functional SDC, so the top times the partition's scan ports in mode shift by the
functional arcs.

Final timing
------------

``flow/steps/final_report.tcl`` reads ``final.odb`` in one session for each corner and mode, extracts the
parasitics with the platform's ``rcx_patterns.rules``, writes them to ``final_CORNER.spef`` and reads them
back, because the extraction reaches the timer only through a SPEF. The two modes of a corner write the same
file and may run at once, so each session writes its own copy and renames it into place. The rules file is nominal, so both corners
use the nominal RC here. The sign-off command scales it by 1.12 at slow and 0.88 at fast.

Hand-off views
--------------

``make handoff`` writes the views of each level from its ECO database (``eco.odb``) and final GDS into
``build/handoff/LEVEL/``. It reads the built databases and never builds them, so the levels must have been
taken through ``eco`` and ``gds`` first. Each corner is written in an OpenROAD session of its own
(``flow/steps/handoff.tcl``), with parasitics that OpenRCX extracts from the routed wires, for the same reason
as the partition's timing views above. The corner-free views are written in the slow session.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - committed
   * - ``LEVEL.gds``
     - link to the level's ``final.gds``
     - no
   * - ``LEVEL.lef``
     - abstract with signal pins on their layers, VDD and VSS, and obstructions on Metal1 to Metal5
       (swa_stream) or Metal1 to TopMetal1 (swa_top)
     - yes
   * - ``LEVEL_CORNER.lib``
     - timing view at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, from the functional SDC
     - yes
   * - ``LEVEL.v``, ``LEVEL_lvs.v``
     - logical netlist, and the netlist for LVS with supply pins
     - yes
   * - ``LEVEL.def``
     - placed and routed layout
     - no
   * - ``LEVEL_CORNER.spef``
     - extracted parasitics of each corner
     - no
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - copies of ``constraints/LEVEL/``, which source the sign-off command's ``sdc.tcl`` for the port budgets
     - yes
   * - ``manifest.txt``
     - size and sha256 of every other file of the folder
     - yes

The three SPEF files are equal, because the platform's extraction rules are nominal. Fill cells hold no
devices and are left out of both netlists. The LEF is written with ``write_abstract_lef
-bloat_occupied_layers``, and the obstruction on TopMetal1 (TopMetal2 at the top) is then removed, since that
layer holds only the supply straps, which are pins. Note that the Liberty views list VDD and VSS as inputs
without arcs, as ``write_timing_model`` writes them. ``make handoff`` also copies the sky130 reference netlist
of ``make ref`` into ``build/handoff/ref/``.

Every file starts with a line that names its generator, in the comment syntax of its format. The SPEF's
``*DATE`` line is written empty, so that two runs on the same database give the same checksums, which held
for every file on the build of commit 303402f. The GDS is linked as the flow wrote it. KLayout stamps it with
the time of writing, so its checksum changes whenever ``make gds`` runs again.

``make handoff-update`` copies the committed views into ``handoff/LEVEL/`` and ``handoff/ref/``. The
``[[rebuilt]]`` entries of both sign-off configurations then compare them with ``build/handoff/``, so a run of
the sign-off command needs ``make handoff`` on its databases first.

``make handoff-check`` reads the committed views back (``flow/steps/handoff_check.py``):

.. list-table::
   :header-rows: 1

   * - check
     - compares
   * - ``netlists``
     - the LVS netlist's ports with the logical netlist's, plus VDD and VSS
   * - ``liberty``
     - pins, directions and bus ranges of every corner's view with the level's netlist
   * - ``lef``
     - pins and directions with the netlist, one layer for each pin, the supply pins and the obstructed layers
   * - ``partition_use``
     - the partition's Liberty and LEF with the connections of u_stream0 to u_stream3 in the top's netlist,
       including the order of numbered nets on each bus
   * - ``timing``
     - six port arcs of each view at each corner with the final database's own report of that corner
   * - ``sdc``
     - each mode's SDC with its source, and every ``get_ports`` pattern with the netlist's ports
   * - ``reference``
     - the reference's ports with the top's netlist, and its 36 and 2 sky130 memories

For the timing check each session also writes ``build/handoff/reports/LEVEL_CORNER_arcs.tsv``. For each port
named in ``flow/handoff.mk`` it holds the latest arrival at an output, or the largest setup margin of an input
(data delay less capture latency plus the setup time, over the 20 worst endpoints), measured without the SDC's
derates, which the view leaves out, and the port's slack with them. A setup arc must agree within 0.005 ns. An
output arc is read from the view's table at the SDC's load of 0.01 pF and must agree within 0.1 ns, because
the table runs along the driver's whole load rather than the pin's. On the build of commit 303402f the largest
difference was 0.032 ns in swa_stream and 0.045 ns in swa_top, both on output arcs. A view of the wrong corner
is off by 0.4 ns or more on the outputs of swa_stream. ``make handoff-check-fails`` runs the check with one
view replaced by a hand-edited copy from ``tests/cases/`` (``handoff_*``) and requires the named check to
fail.

Figures
-------

The runs are recorded in ``runs/``. These are the figures from ``make eco-report`` at both levels of build J
(release 1.1, commit 0619578), on the extraction scaled as the sign-off command scales it (capacitance 1.12 times
at slow and 0.88 times at fast). Arrival is the clock latency at a register's clock pin,
midway between early and late, as the port budgets count it.

.. list-table::
   :header-rows: 1

   * - item
     - swa_stream, slow
     - swa_stream, fast
     - swa_top, slow
     - swa_top, fast
   * - worst setup slack, func
     - 0.000 ns (none negative)
     -
     - 0.000 ns (none negative)
     -
   * - worst hold slack, func and shift
     - +0.167 ns
     - +0.016 ns
     - +0.160 ns
     - +0.039 ns
   * - ``clk_core`` arrival at the level's registers
     - 1.540 to 1.860 ns
     - 0.652 to 0.791 ns
     - 3.855 to 4.503 ns
     - 1.635 to 1.960 ns
   * - ``clk_core`` arrival at macros and partition pins
     - 1.667 to 1.733 ns
     - 0.719 to 0.756 ns
     - 2.313 to 3.613 ns
     - 0.986 to 1.535 ns
   * - ``clk_cam`` arrival at registers or partition pins
     - 1.144 to 1.267 ns
     - 0.481 to 0.539 ns
     - 0.088 to 0.474 ns
     - 0.034 to 0.299 ns

With sign-off's RC scale (``make skew``), the partition's registers are reached 1.56 to 1.88 ns after its pin,
within its 2.6 ns, and the top reaches the partition pins at 2.33 to 2.38 ns, within its 2.5 ns. Over all core
registers of both levels the skew is 0.654 ns at slow and 0.328 ns at fast, against 0.7 ns, and the latest core
register is reached at 4.530 ns, within 5.1 ns. The partition's hold of +0.016 ns at fast is its own report's
figure; the sign-off command reads +0.041 ns there.
