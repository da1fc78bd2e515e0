Spine reset repair
==================

Three faults of the spine broke the interface document's reset rules at the
ports. All three sit in modules that every released RTL holds, so the repair
is one patch on the released RTL, ``eco/spine_reset.patch``, with its bench in
``eco/spine_reset_tests.patch``. The slices do not change.

Faults, causes and fixes
------------------------

.. list-table::
   :header-rows: 1

   * - fault at the ports
     - cause
     - fix
   * - A core reset pulse that no rising ``clk`` edge samples leaves one pair
       of a token from before it on ``mac_`` for each lane that was issuing,
       five edges after the pulse, with a slot that the next tokens are given.
     - The pulse clears the synchronizer's stages between two edges, so the
       synchronized reset was low for two edges, against three for a pulse
       across an edge. The slice's own reset register then ends one edge
       after the spine's egress register stops clearing, and the lane's
       egress register still holds the pair in issue.
     - ``zsd_reset_sync``: the second plain stage also reads the
       synchronizer's output, so every pulse holds the reset for three edges
       or more, in the same order of edges as a pulse across an edge.
   * - The AHB register file serves the bus while its synchronized reset lags
       ``hresetn``: a transfer that ``hresetn`` cuts still completes, its
       ERROR response lands on the next transfer, the counters read their old
       values in the first cycle after a short reset, and in the four ``hclk``
       cycles after the rise other sizes and writes during a core reset get
       OKAY and a write that finds ``BUSY`` 1 is lost.
     - ``zsd_ahb_regs`` was reset only by the synchronized reset, which
       asserts up to three edges after the fall and releases four after the
       rise, and forced its ERROR and wait terms off while that reset was on.
     - The register file reads the synchronizer's output, which falls with
       ``hresetn``: the cut transfer's response ends at once and it has no
       effect at the next edge. Every later transfer is live and gets the
       register map's response, and the counters stay clear until the
       synchronized reset ends.
   * - A short core reset during a handshake gives two acknowledges for one
       request, so ``BUSY`` reads 0 and then 1 again with no write between.
     - ``zsd_core_status`` reset its acknowledge with the core while the
       request was still high.
     - The acknowledge follows the synchronized request through a core reset.

Two forms of the repair were refused on the way. Sign-off's crossings check
refused the register file reading the synchronizer's first stage (``stage 1
of 2 (u_bus_reset_sync.meta_stage[0]) must feed one flip-flop of its own clock
and nothing else``) and takes no chain of one stage, so the register file
reads the second. The bench then refused an ERROR cycle that a 200 ps pulse
left on the bus until the next edge (``hreadyout 0 and hresp 1 with no
transfer, 1 hclk edges after an AHB reset``), so the cut ends the response
without waiting for an edge. That path runs through the synchronizer's clear,
which the timing graph does not follow: a bound on it matched no path in
sign-off's exceptions check and was taken out again. Synthesis estimated the
clock missed by 55 ps on a path from the core reset synchronizer through an
added AND gate to ``act_ready``, so the gate moved ahead of the second plain
stage.

Bench
-----

The bench's episodes close two of its twelve runs, since sign-off takes at
most twelve: ``core_reset`` ends with the short pulses (twelve dense tokens,
then pulses 0.05 to 0.2 ns wide at five places in the ``clk`` cycle, one across
an edge) and the short core resets across a handshake (24 places), and
``ahb_reset`` ends with the six AHB cases of a transfer cut by ``hresetn``, a
pulse inside an ERROR cycle, counters after a short reset, other sizes and
writes during a core reset from the first edge after the rise, and a write
behind a snapshot issued right after the rise. The project's simulator, on
copies of each RTL with and without ``eco/spine_reset.patch``:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``core_reset``, without / with
     - ``ahb_reset``, without / with
   * - 1.125 GHz grade (changed slice)
     - FAIL (``lane 0 shows value c5 ... 6 edges after the core reset pulse,
       before any token taken after it issued``) / PASS
     - FAIL (``register 00000004 reads 00000000, expected 00000001``) / PASS
   * - 1.25 GHz metal revision
     - FAIL (``lane 0 shows value f5 ...``) / PASS
     - FAIL (the same) / PASS
   * - low-power derivative
     - FAIL (the same) / PASS
     - FAIL (the same) / PASS

Before they were joined to those runs, each episode ran as a run of its own
and failed alone on all three RTLs without the repair: the handshake episode
with ``STATUS.BUSY reads 1 again 1 reads after it read 0, with no write
between`` (10 failures at 888.8 ps, 7 at 800 ps), and every AHB case on its
own. With the repair the two runs take 1.3 and 0.9 s of simulation on the
metal revision, and every other run prints the lines that it printed before.

Layouts
-------

The levels that are handed off take the repair. The 1.125 GHz top that holds
the changed slice and the metal revision's top take it as an ECO on their
routed databases (``tools/repair.mk``). The compact and low-power tops are
new runs of their flows from the repaired RTL. The closed 1.125 GHz top and
the 1.25 GHz base top are the ECOs' start databases and keep the faults
(``signoff/pending``).

.. list-table::
   :header-rows: 1

   * - top
     - change
     - worst slack, setup / hold, before and after (flow's report)
   * - ``stonefish_zsd_eco``
     - ECO: 18 cells added, 18 removed, none moved or resized, 57 nets routed
       again, 0 routing faults
     - +84.9 / +13.1 ps, +84.9 / +12.7 ps
   * - ``stonefish_zsd_1250_metal``
     - ECO after the metal change: 18 added, 18 removed, none moved or
       resized, 55 nets routed again, 0 routing faults
     - +12.9 / +12.6 ps, +12.9 / +12.6 ps
   * - ``stonefish_zsd_1250_compact``
     - new run
     - +31.7 / +10.0 ps (release 1.4), +18.1 / +12.1 ps
   * - ``stonefish_zsd_1250_lp``
     - new run
     - +26.4 / +12.8 ps (release 1.5), +20.2 / +13.5 ps

Of the 18 cells added at each ECO top, 16 are the patch's and 2 are hold or
load buffers. Both ECO tops' routed netlists are proved equal to their
repaired RTL (``make repair-stonefish_zsd_eco``, ``make
repair-stonefish_zsd_1250_metal``), and the unrepaired netlist against the
repaired RTL is not. The metal top's revision now orders 12 masks (V0 to M6),
since the repair adds cells.

The first compact top with the repaired spine failed sign-off's slew check on
``test_mode``, which reaches the AHB reset synchronizer's bypass through one
``BUFx2`` across the spine (322.7 ps against 320 ps). The compact and
low-power tops now repair slew with a 10% margin (``SLEW_MARGIN``), and the
rebuilt compact top passes.

Not checked: the repair's bench runs under gate-level timing; a second
``hresetn`` pulse inside the synchronizer's release is covered only as the
bench's cases give it.
