Slice ECO: conditional stealing on the closed layout
====================================================

The threshold change (``eco/zsd_slice_threshold.patch``) adds the 7-bit
``STEAL_THRESHOLD`` register at configuration address 1 and one more term in
the steal plan. We took it into the routed slice as an ECO with
``make eco-zsd_slice``, pointed at a copy of the closed slice's database and
at a scratch build folder (``ECO_START``, ``ECO_START_DEF`` and
``ECO_BUILD``). The closed slice is the re-flowed one whose sign-off figures
stand in ``runs/signoff.csv`` at 1fe8657. The ECO ran on the scripts of
41d1a2d with four threads, and
``signoff run signoff/zsd_slice_eco.toml --only`` judged the result. The same
stage, run by ``make signoff`` from a clean checkout of release 1.0 (commit
21da28c) on the closed slice that it built, gave the same layout byte for byte,
and its whole run with the release bars ended in SIGNOFF PASS with 29 checks
passed (``runs/zsd_slice_eco_signoff.txt``): setup +48.2 ps, hold +12.1 ps,
65.7 mW, drop 0.23% and 0.24%, mutants 29 of 30 and 17 of 20, and the frozen
check's four items unchanged. The SRAMs have typical views only, so every
timing figure through them is an estimate.

.. image:: zsd_slice_eco.png
   :width: 600

The picture is ``eco_area.png`` as the stage draws it, with the new cells in
green. The cluster at the top left is the configuration decoder's area with
the seven threshold flops and the port buffers, and the scattered cells on
the right lie in and around the steal arbiter's area.

How the stage works
-------------------

The stage synthesizes the patched RTL with the slice's own synthesis script
and settings. That netlist has plain flops, so we first write the closed
slice's scan chains into it: every flop becomes the scan cell that it is in
the closed database, with the same scan input, and the seven new flops are
appended to the chain of ``u_config.steal_enable``, the flop whose name they
share most of. The patch itself is the layout tool's netlist update, which
pairs registers, SRAMs and ports by name and proves the other nets equal
where it can (see ``tools/README.rst``)::

  Of 24114 inputs of registers, blocks and output ports 30 get another signal. 26 gates of the new netlist come, ...
  The solver proved 1695 nets equal and gave up on 7.
  Registers, blocks and cells that pair by name: 7 come, 0 go, 0 change their kind, 0 their name, 0 hold the inverse.
  Of 27607 cells 2 go and 49 come; 1 pins of cells that stay change nets; 95 nets have other pins.

A copy of the registers' fan-in cones matched gate by gate was tried first,
on a trial change of our own (a 7-bit register ANDed into the steal plan) and
the closed slice before its re-flow, and did not serve. Repair in the closed
flow had rebuilt much of the logic after synthesis, so 5,353 of the 13,048
register and port inputs looked changed. The netlist update given the plain
synthesized netlist swapped all 5,526 scan flops back and dropped the chains,
which is why the chains are written into its input.

The new cells start inside the areas kept for the change (``eco_room.tcl``),
the new flops take the clock leaf and scan enable of ``u_config.steal_enable``,
and new loads of an input port go behind its port buffer. Six bits of
``cfg_wdata`` had no buffer, since the closed slice never read them, and get
one each. Every cell of the closed slice is then ``LOCKED`` through each
detailed placement and keeps its size through repair, and hold repair may
only buffer new nets. The touched nets lose their wires and are routed again
incrementally. The stage then checks hold at the fast corner alone, on the
flow's extraction, and mends what is left there. Fill, extraction, the GDS
merge, the routed timing report and the views come from the flow's own
finish stage and view scripts.

Two problems showed on the way
------------------------------

With both corners loaded in one session, hold from the input ports read about
10 ps better than in the finish stage's report, because the ports' driving
cells come from the slow library. The first runs, on the closed slice before its
re-flow, passed the stage's own check and then missed hold by 2.8 ps at
sign-off, from ``cfg_wdata[4]`` to
``u_config.steal_threshold[4]``. Hold is now judged and mended in a session
of its own at the fast corner, with a 12 ps margin as in the flow.

Hold buffers at a threshold flop's data pin cost the late path from
``cfg_valid`` through the new write enable, which shares that pin. We hold the
nets into the flops' data pins in a first hold pass, so that buffers go on
the ``cfg_wdata`` branch, and free them for what is left.

On the re-flowed closed slice, whose chains are stitched by clock gate, the
first run took each new flop's clock from the nearest flop and missed the
hold margin on the scan link from ``steal_enable`` to the first threshold
flop (0.2 ps in the stage's report). The new flops now share the clock leaf
of the flop that leads them in the chain.

The change
----------

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - where
   * - threshold flops (``SDFHx1``)
     - 7
     - 5 in the decoder's area, 2 just outside it
   * - patch gates of the netlist update
     - 42
     - 26 gates, of which 23 in the areas, and 16 inverters and buffers,
       10 in the areas
   * - port buffers on ``cfg_wdata[6:1]``
     - 6
     - at the north edge, in the decoder's area
   * - setup repair buffers
     - 42
     - 31 in the areas
   * - hold buffers
     - 13
     - 4 in the decoder's area
   * - slew buffer
     - 1
     - in the decoder's area
   * - added in all
     - 111
     -
   * - removed
     - 2
     - ``_35800_`` (OR4) and ``_27059_`` (INV), left without loads
   * - resized or moved
     - 0
     -

167 nets were routed again, 166 in the main session and one in the hold round.
The kept areas were 26.9% (arbiter, 38.4 x 42.3 um) and 20.9% (decoder,
13.3 x 7.0 um) covered by cells before the change and 27.2% and 25.0% after.
The decoder's area is small for seven scan flops, and the legalizer put two
of them on the row just below it.

The scan chain that holds ``u_config.steal_enable`` (chain 2 of the slice,
from ``scan_in[2]`` to ``scan_out[2]``) grows from 691 to 698 flops. The
chain count stays at eight. Since every scan link inverts, the seven new
links also invert that chain's data at ``scan_out[2]``.

Timing
------

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - closed slice
     - after the ECO
   * - setup, func, SS
     - 69.0
     - 48.2
   * - setup, func, FF
     - 314.7
     - 260.6
   * - setup, shift, SS
     - 7,551
     - 7,553
   * - hold, func and shift, SS
     - 31.2
     - 29.2
   * - hold, func and shift, FF
     - 13.1
     - 12.1

The closed figures come from the sign-off run behind the slice's row of
``runs/signoff.csv`` (1fe8657), the ECO's from the partial run below. After
the ECO, clock skew reads 24.3 ps and port skew 13.0 ps.
The worst setup path of the changed slice runs from ``cfg_addr[4]`` (400 ps
input budget) through the new write decode to
``u_config.steal_threshold[0]``. The steal plan itself, from
``u_steal_arbiter.candidate[4]`` through the new count compare (a chain of
full adders) to ``u_steal_arbiter.plan_valid``, keeps 80.2 ps at SS on the
flow's extraction. The finish stage's own report of the
changed slice reads 34.1 ps of setup at SS and 12.2 ps of hold at FF.

Sign-off checks
---------------

``signoff run signoff/zsd_slice_eco.toml --only
frozen,equiv,slack,electrical,placement,routing,clocks,parasitics,corners,sdc,constrained,exceptions,structure,crossings``
passed all 14 checks in 9 min 53 s and ended ``SIGNOFF PARTIAL``::

  PASS  frozen       5 of 5 items passed, 148 s
          note: placement: frozen.except allows 2 changes
  PASS  equiv        6 of 6 items passed, 128 s
          note: compared only with scan_en = 0
  PASS  slack        36 of 36 items passed, 254 s
  PASS  routing      6 of 6 items passed, 468 s
  figures: ... cell_area_um2=3883.5 wire_length_um=2.4701e+05 period_ns=0.8888 setup_slack_ns=0.04818 hold_slack_ns=0.012144

The frozen check's items are pins, pin order, outline and placement (0
changes each) and the ``except`` list (no name without a change). Its
figures are 111 cells added, 2 removed, 0 resized, 0 moved and 184 nets
rerouted. The stage itself counts 167, and the difference is presumably
nets whose wires the router changed in passing, which the stage does not
track.

The ``[frozen]`` table keeps pins, pin order, outline and placement against
the closed slice's DEF, and its ``except`` names the two removed gates. The
checks that need the whole run (bench, coverage, mutants, gate simulation,
DRC, LVS, power and drop, rebuilt views, levels) were not run here.

Time
----

From the closed database and with nothing built, the first run on the
re-flowed slice took 2 min 13 s on four threads, synthesis included. The run
recorded here kept that synthesis and took 1 min 50 s: 23 s for the session
of the patch, placement, repair and routing, 14 s for the hold session, and
the rest in the finish stage, the views, the timing report and the pictures.
