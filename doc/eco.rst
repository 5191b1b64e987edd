Capture-reset ECO
=================

Release 1.0.1 does not meet the capture-reset rule of :doc:`interface`: a capture reset up to about 8.5 core
cycles (82.8 ns) after the camera edge that writes a frame's first word into the FIFO leaves the frame uncounted
in ``LOST`` and without a frame number. A functional ECO on the release's databases was prepared for it. The RTL
now meets the rule with its own capture-reset scheme (:doc:`interface`, section Capture reset), and both levels
are laid out again from that RTL, so the ECO is neither built nor run in CI.

The ECO's files stay in the tree and run at commit 34ac945, where ``make eco-src`` applies them to a copy of the
released sources:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``eco/rtl.patch``
     - the ECO's RTL change: a frame-start toggle in the capture domain that only the core reset clears, its
       synchronizer into the core domain, and the count of a frame whose start no beat took up
   * - ``eco/bench.patch``
     - the partition bench's run ``cam_reset_window`` and the changed trials of both benches
   * - ``eco/eco.mk``
     - ``make eco-src``, ``make eco-bench-released`` (the ECO's bench on the released RTL, where it must fail)
       and ``make eco-cones``
   * - ``scripts/eco_cones.py``
     - the cells that the partition's layout ECO would copy, counted in the patched RTL's synthesis
   * - ``signoff/swa_stream_eco.toml``, ``signoff/swa_top_eco.toml``
     - the ECO's sign-off configurations, with ``[frozen]`` against the released databases and the same
       locked limits as each level
