Clocking
========

The design runs on one core clock and four camera clocks. ``clk_core`` clocks the core logic of both levels
and the AHB-Lite slave, and is also the clock of the AHB-Lite fabric. Each camera clock clocks the capture side
of one stream, up to the write side of its FIFO. The domains meet only in the FIFOs and in a few synchronized
control and status bits.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ports
     - period
     - relation
   * - ``clk_core``
     - ``clk_core`` at both levels
     - 9.7 ns (103 MHz)
     - core and AHB-Lite fabric
   * - ``clk_cam0`` to ``clk_cam3``
     - ``clk_camN`` at the top, ``clk_cam`` at the partition
     - 13.468 ns (74.25 MHz)
     - asynchronous to ``clk_core`` and to each other

In mode shift all clock ports run at 40 ns (25 MHz). The SDC clock names starts with ``clk_core`` or
``clk_cam``.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - timed
   * - func
     - 0
     - 0
     - functional paths at the periods above
   * - shift
     - 1
     - 1
     - scan shift paths at 40 ns on all clocks

Each mode has an SDC per level (``constraints/swa_stream/`` and ``constraints/swa_top/``), and the two
values are set by case analysis. The capture cycle of a scan test (``test_mode`` 1, ``scan_en`` 0) is not a
separate mode. Its paths are the functional paths, which func times at 9.7 ns, and it is meant to run at the
shift period.

Resets and synchronizers
------------------------

All resets are active low and asserted asynchronously.

.. list-table::
   :header-rows: 1

   * - reset
     - released
     - synchronizer
     - resets
   * - ``rst_core_n``
     - by the system, synchronously to ``clk_core``
     - none
     - u_ahb front end
   * - internal core reset
     - two ``clk_core`` cycles after ``rst_core_n``
     - swa_sync in u_clkctl, free branch
     - all other core registers, through the ``rst_core_n`` pin of each partition
   * - ``rst_camN_n``
     - by the camera side, at any time
     - swa_sync in ``clk_cam`` and in ``clk_core``, each followed by a second swa_sync
     - frame position and storing of stream N on ``clk_cam`` edges, the core side's drop on ``clk_core``
       edges, and the capture enable register at once
   * - FIFO write side, capture control
     - two ``clk_cam`` edges after the internal core reset
     - swa_sync of the internal core reset into ``clk_cam``
     - write pointer, FIFO words, their synchronizers, storing state and status
   * - FIFO read side
     - with the internal core reset
     - none
     - read pointer and its synchronizers

With ``test_mode`` high, the reset synchronizers are bypassed, so the reset ports control their registers
directly.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

Each domain can be reset while the others run, and no port accepts a transfer while the logic behind it is in
reset. The outcomes are specified in :doc:`interface`, sections Core reset and Capture reset. Three points set
the clock and reset structure:

* The FIFO of a stream is cleared by the core reset alone, on both sides, so its pointers never go apart
  (design review, R1). A capture reset clears no register that the FIFO or core logic reads. It reaches each
  domain through a synchronizer whose flops are cleared asynchronously, so a short reset is held, and through a
  second synchronizer, so that it acts only on clock edges.
* A core reset invalidates the SSD's I/O queues. After it, u_cpl clears all 256 CQ rows with ``cpl_ready`` low
  before it polls, so no completion from before the reset is taken (R2).
* ``rst_core_n`` is the AHB-Lite fabric's reset. u_ahb's front end uses it directly and is timed against it, and
  it holds ``ahb_hreadyout`` low in the data phase of any transfer that reaches logic still in reset. A transfer
  in the first cycle after the reset is therefore never lost (R7).

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - capture words
     - ``clk_cam``
     - ``clk_core``
     - FIFO storage read under the read pointer, Gray pointers through swa_sync
   * - ``cfg_enable``
     - ``clk_core``
     - ``clk_cam``
     - swa_sync in the partition
   * - ``sts_active``, ``sts_overflow``
     - ``clk_cam``
     - ``clk_core``
     - swa_sync in u_clkctl, free branch
   * - ``rst_camN_n``, ``rst_core_n``
     - asynchronous
     - each domain
     - reset synchronizers as above

Each crossing is constrained by a maximum delay with the clock latency ignored and has no hold check. The
static configuration (``cfg_lba_base``, ``cfg_lba_blocks``) stays in the core domain and changes only while its
stream is disabled and holds no block.

Clock tree
----------

``clk_core`` enters at the north edge, in the channel between u_stream0 and u_stream1, and runs as a trunk into
the middle region. Five root gates of u_clkctl start the gated branches, and the free branch continues without a
gate. Each partition gate stands in the middle region 45 um in front of its partition's ``clk_core`` pin, and the
command gate at the centre of the registers that it clocks. A gate at the centre of the top would drive about
1.5 mm of unbuffered wire to each partition pin, which cost 2.6 ns of insertion delay in the first tree
(see the run record of the top's clock tree).

.. list-table::
   :header-rows: 1

   * - branch
     - clocks
   * - four partition gates
     - one partition each, through its ``clk_core`` pin, with its macros
   * - command gate
     - u_cmd, u_cpl and u_index with the SQ, CQ and index macros
   * - free branch
     - u_clkctl, the wake synchronizers, the router's port registers, u_ahb's front end and register file, and
       the local gates of u_router and u_ahb (see Idle power and wake)

Each gate's enable register is clocked from the balanced tree like the other core registers and is placed beside
its gate, with only a short wire between them. The gate sits at the root, where the clock arrives about 3 ns
before it reaches the registers, so the hop from the enable register to the gate loses that much of the period.
After 0.3 ns of uncertainty, the register's clock to output and the gate's setup, more than 5 ns remain for a few
microns of wire. The logic that computes the enable works a whole cycle ahead of the register.

.. list-table::
   :header-rows: 1

   * - segment
     - limit
   * - ``clk_core`` port to a partition's ``clk_core`` pin
     - 2.5 ns
   * - partition ``clk_core`` pin to any of its registers
     - 2.6 ns
   * - ``clk_core`` port to any core register
     - 5.1 ns
   * - skew over all core registers of both levels
     - 0.7 ns

The top's tree is built to these targets:

.. list-table::
   :header-rows: 1

   * - point
     - target latency at slow
   * - each partition's ``clk_core`` pin
     - at most 2.3 ns in the tree stage's estimate, which leaves 0.2 ns of the 2.5 ns limit for routing
   * - the top's own registers
     - within the partitions' register window, pin latency plus 1.3 to 1.75 ns, about 3.6 to 4.0 ns

The tree builder clusters the registers by eight within 60 um and places the buffers between them and the
gates. Each gate inside a unit stands at the centre of the registers that it clocks, so that no branch starts
at one end of a long column. Every buffer of the tree then takes the smallest size that keeps 0.12 ns of slew at
its loads at the slow corner, a leaf from buf_4 and a buffer that drives the tree from buf_8, since buf_2 at
every level made the registers 1.3 ns later. A script then delays the early branches with delay cells at
their roots until each ends with the latest, partition pins up to their target, and the ECO balances the
routed tree once more on the extracted wires. The ECO then clocks registers that capture from a core input
and miss their budget later, within 0.4 ns of the mean and below the latest register: in build N the AHB-Lite
address-phase registers of ``u_ahb`` (see Back end).

The macro clock pins are taken from an earlier branch point than the registers because of the 1024x64 read.
Its clock to output is up to 7.47 ns at the slow corner with a 0.19 ns clock slew, or 7.84 ns after the 5% late
derate. The setup of the read register (about 0.35 ns) and the uncertainty bring this to about 8.5 ns, so with
the macro and the register clocked together about 1.2 ns is left. The early clock adds to this margin. The
macro's address and data inputs have negative setup times, so the write side can spare it.

Each camera clock enters at the west edge beside its capture pins and runs to the ``clk_cam`` pin of its
partition. The camera trees need no insertion limit, because port budgets count from the mean clock arrival
(see Timing budgets).

Idle power and wake
-------------------

Idle is the core and camera clocks running, with all ``camN_valid`` inputs low, no command outstanding and no port
traffic. In idle the standard-cell power must be at most 15% of the sustained workload's, measured by the same
method at the same corner.

The limit is met mainly by stopping whole branches at the root. A partition's gate closes after the partition has
been idle for 16 cycles, and the command gate closes when no tag is in flight and no block, record or completion
is pending. The conditions are listed in :doc:`interface`, section Clock gating and wake. In idle only the
trunk, the free branch and the capture side of each stream are clocked. The FIFO storage is clocked at 74.25 MHz
whether or not a word arrives, so its entries are written through clock gates to avoid clocking 1,088 flops per
stream for nothing.

A partition wakes when its ``sts_active`` rises. The wake path is a register in the capture domain, a
two-stage synchronizer, the enable logic and the enable register, about five core cycles. The 32-entry FIFO
holds 44 core cycles of camera words, so no word is lost while the partition wakes.

Local gates in u_router and u_ahb
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the idle-power run on the ECO netlists of the build of commit 303402f (typical corner), registers on running
clocks drew 3.45 mW of the 11.92 mW idle total, 1.59 mW of it in u_router and 0.79 mW in u_ahb (run record of
the rebuild of both levels, section Where the idle power goes). Synthesis already gates each group of at least
eight registers that share a load enable, so this power was drawn by registers loaded in every cycle, mostly
the 256 flops of the router's return stage and response. Three local gates on the free branch stop them.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - enabled by
   * - u_router/u_fetch_gate
     - return stage (``stage_*``, ``in_burst``), ``fetch_rsp_data``, ``fetch_rsp_tag``, ``fetch_rsp_last`` and
       ``fetch_rsp_error``, the request and grant pulses (``rd_req_valid``, ``rd_ready``, ``sq_rd_valid``,
       ``idx_rd_valid``), the credits, the grant window (``wait_first``, ``wait_count``), the queue's flags and
       pointers (``q_issued``, ``q_granted``, ``q_head``, ``q_tail``) and the error beats (``err_delay``,
       ``err_left``, ``err_valid``, ``err_last``)
     - ``req_valid``, any ``q_valid``, ``fetch_rsp_valid``
   * - u_router/u_db_gate
     - doorbell waits, values and outputs (``sq_db_*``, ``cq_db_*``, ``db_valid``, ``db_cq``, ``db_value``)
     - ``sq_db_valid``, ``cq_db_valid``, either wait bit, ``db_valid``
   * - u_ahb/u_file_gate
     - ``cfg_enable``, ``cfg_run``, ``flush_toggle``, the wake pulses and the copies of ``LOST`` and ``LINES``
     - ``commit``, any wake pulse, and a copy that differs from its source (``lost_frames``, ``lines``)

Every enable comes from registers, so each gate opens in time for the first cycle of new activity, and no port
differs in any cycle from the design without these gates. The registers behind the fetch gate
change only while a request is held or queued, except the response registers, which take the zero after the last
beat one cycle after the queue has emptied. ``fetch_rsp_valid`` keeps the gate open for that cycle. The copies of
``LOST`` and ``LINES`` take their source in every cycle in which it differs from them, which leaves them
equal to copies taken in every cycle. The first version opened the AHB gate in the address phase straight from
``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``. With the 5.3 ns input budget counted from the clock tree,
that enable reached the gate 1.2 ns after the gate's clock at the tree stage of commit dadff91, and setup repair
buffered the decode net into a 1.5 ns miss on ``hreadyout``. The address-phase copies that resume and commit
read (``data_write``, ``data_ok``, ``data_index``) are eight registers, so synthesis gives them a gate of their
own. They load in every cycle in which ``hreadyout`` is high, which includes every transfer start, so that this
gate is enabled by a register as well. Loaded only on a start, they put the AHB inputs on that gate's enable,
and the layout trial of commit e81326f missed its gating check by 0.438 ns.

The registers left on the free clock must sample every cycle or open a gate: ``req_valid``, ``q_valid``,
``fetch_req_ready``, ``req_ready_q``, ``fetch_rsp_valid``, ``cpl_seen`` and ``cpl_ready`` in u_router, and
u_ahb's front end (``hreadyout``, ``hresp``, ``read_select``, ``read_wait``, ``commit``, ``data_wait``,
``data_error``) with ``overflow_sticky``, which must see every cycle of ``overflow``. ``cpl_row0`` and
``cpl_row1`` also stay there, because a gate for two flops would save little.

In the synthesized netlist of commit b807a08 (``make LEVEL=swa_top synth``), the flops of u_router on the free
clock fell from 357 of 682 to 15, and those of u_ahb from 178 of 656 to 40, against the netlist of commit 303402f.
Both units drew about 4.45 uW for each flop on the free clock, so their idle register power falls by about 2.1 mW
and the idle total to about 9.79 mW. In the sustained workload's power window of the bench of commit b807a08 (40 to
115 us), the fetch gate was open in 7,059 of 7,732 cycles, the doorbell gate in 57 and the register file gate in
none, which takes about 0.8 mW off the sustained workload's 71.34 mW. Idle would then be about 13.9% of the
sustained workload's standard-cell power. This is an estimate, because it rests on flop counts and on the layout of
commit 303402f, and the rebuilt top's clock tree will differ.

Scan
----

Both levels use full scan. Each chain stays within one clock domain and holds at most 512 flops, so no lockup
latch is needed, and the chains shift at 40 ns. The test enable of each ``swa_clkgate`` is ``test_mode`` or
``scan_en``. A gate inferred by Yosys ``clockgate`` gets its test pin tied low, so such a gate is only allowed
once the synthesis script has reconnected that pin to the same test enable. No chain ends on the first stage of
a synchronizer, because that flop can be metastable after a capture cycle and would drive a scan output
directly.

.. list-table::
   :header-rows: 1

   * - top ``scan_in`` and ``scan_out`` bits
     - chains
   * - 10n to 10n+9
     - u_stream n, on its ``scan_in[9:0]`` and ``scan_out[9:0]``
   * - 40 to 47
     - flops of the top outside the partitions

A partition has about 1,205 flops in the capture domain (the FIFO storage, the capture registers, the pointers and
their synchronizers), which take three chains. The remaining seven chains hold at most 3,584 core flops. Eight chains would
have bounded ``RETBUF_DEPTH`` at 8 (2,560 core flops), so the partition has ten. The top's flops outside the partitions, about 3,000, are all in the core domain and fill
its eight chains to about 375 each. This holds only while the capture buses cross the top without a register,
because a register in each camera domain would need four more chains. The capture path needs no register there,
since the top's share of the camera period leaves about 4 ns for the wire from the west pins to the farthest
partition.

Timing budgets
--------------

Port budgets at the top
~~~~~~~~~~~~~~~~~~~~~~~

The budgets are the specification's. They count from the mean clock arrival at the registers, so the insertion
delay is not charged to them. Minimum input and output delays are 0 ns. Inputs are driven by sg13g2_buf_4 and
clock ports by sg13g2_buf_8, and outputs drive 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
     - left inside (in, out)
   * - ``ahb_*``
     - ``clk_core``
     - 5.3 ns
     - 5.3 ns
     - 4.1 ns, 4.1 ns
   * - ``rst_core_n``
     - ``clk_core``
     - 5.3 ns
     -
     - 4.1 ns
   * - ``camN_*``
     - ``clk_camN``
     - 5.4 ns
     -
     - 7.77 ns
   * - ``fetch_*``, ``cpl_*``
     - ``clk_core``
     - 4.4 ns
     - 4.9 ns
     - 5.0 ns, 4.5 ns
   * - ``db_*``
     - ``clk_core``
     -
     - 4.4 ns
     - 5.0 ns
   * - all ports, in shift
     - all clocks
     - 10 ns
     - 10 ns
     - 29.7 ns, 29.7 ns

The space left inside is the period less the budget and the 0.3 ns setup uncertainty. ``rst_core_n`` is released
by the AHB-Lite fabric, so it takes the fabric's budget. ``rst_camN_n`` is asynchronous and is covered as a
crossing.

Split between the levels
~~~~~~~~~~~~~~~~~~~~~~~~

Each core-domain signal between the partition and the top has a register at both ends, and the capture buses have
one at the partition end (see Scan). Of the period, the partition gets 20% between its pin and its register, the
top gets 70% for wire and the return mux, and 10% is kept for skew between the levels and derates.

.. list-table::
   :header-rows: 1

   * - share
     - ``clk_core`` ports (9.7 ns)
     - ``clk_cam`` ports (13.468 ns)
   * - partition, pin to register (20%)
     - 1.94 ns
     - 2.69 ns
   * - top, wire and return mux (70%)
     - 6.79 ns
     - 9.43 ns, of which 5.4 ns lies outside the chip
   * - reserve (10%)
     - 0.97 ns
     - 1.35 ns

In the partition's SDC this is an input and output delay of 7.76 ns on ``clk_core`` ports and 10.77 ns on
``clk_cam`` ports. Each level's run also subtracts the 0.3 ns uncertainty. Neither level sees the skew between
its port registers and those of the other level, so the reserve is checked by the flat timing script across both
levels.

Derates, uncertainty and corners
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Uncertainty is 0.3 ns for setup and 0.05 ns for hold in both modes. Cells and nets carry 5% early and late
derates. The partition is timed at the top through its Liberty model, one for each corner.

.. list-table::
   :header-rows: 1

   * - corner
     - RC
     - checks
   * - slow_1p08V_125C
     - maximum
     - setup and hold
   * - fast_1p32V_m40C
     - minimum
     - hold
   * - typ_1p20V_25C
     - nominal
     - power, IR drop, clock slew

The kit ships the fast view of the SRAM macros at -55 C only (fast_1p32V_m55C), and that view is used in the
fast corner.

IR drop
~~~~~~~

The specification allows a static drop of 3% per rail. Because the drops of the two levels add, the partition
is allowed 2.0% (24 mV of 1.2 V) and the top 1.0% (12 mV).
