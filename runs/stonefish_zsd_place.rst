Top floorplan and placement
===========================

These runs set the top's outline, spine height and south pin order, placed
the top through detailed placement with the placed slice's views, and
measured the slice port budgets that the top can give. The slice's views
(``build/zsd_slice/views``) come from a placed slice without a clock tree, so
every timing figure here is an estimate.

The spine is the RTL of commit 7297e1f, synthesized with the slice as a black
box: 21,791 cells, 10,350 of them registers, 4,022 um2. The flow ran the
hooks in ``flow/stonefish_zsd/`` at the slow corner, with the scan flops
swapped, the eight spine chains stitched (seven of 1,461 flops on ``clk``, one
of 119 on ``hclk``) and a setup repair after legalization.

.. image:: stonefish_zsd_place.png
   :width: 600

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - slice abstract
     - 197.802 x 99.9 um
   * - die
     - 409.914 x 240.3 um, 98,502 um2
   * - core
     - 2.16 to 407.754 um in x, 2.16 to 238.14 um in y
   * - channel between the slices of a row
     - 9.99 um (the specification allows 12)
   * - spine band
     - 36.18 um, 13,815 um2 of rows
   * - spine cells after placement
     - 31,137 cells, 5,881 um2, 42.6% of the band
   * - SLVT cells
     - 1.6%

Timing
------

.. list-table::
   :header-rows: 1

   * - slice view
     - setup WNS
     - setup TNS
     - hold WNS
     - worst path
   * - placed slice's views
     - +59.2 ps
     - 0
     - +45.2 ps
     - pair counter
   * - provisional, boundary free
     - +27.4 ps
     - 0
     - +50.5 ps
     - deal buffer read select to the link register
   * - provisional, 180 ps budgets
     - -164.7 ps
     - -9,947 ps
     - +29.9 ps
     - configuration data to all four slices

With the slice's views the worst path adds the four slices' pair counts in a
tree of full adders and carries the sum into the 32-bit ``PAIR_COUNT``, which
is the RTL's depth. The ports follow with 74 ps (``act_valid`` to a deal
buffer's use count). Before the setup repair after legalization the worst
path was -81 ps, from a deal buffer's read pointer through its select, which
fans out to 128 multiplexers, to a link register beside the slice pins. The
repair and a second legalization removed it. The two provisional rows come from a
stand-in abstract of the plan's outline (205.2 x 102.06 um) whose boundary
timing we set by hand. ``stonefish_zsd_place_paths.txt`` holds the paths.

Spine height
------------

On the plan's outline, a spine of 34.02 um overflowed the first global route
by 158 tracks on M2, M4 and M6, near the centre where the ingress register
feeds the deal buffers of both halves. At 36.18 um the same netlist overflowed
by 3 tracks, and the wire length fell from 887 to 865 mm. A placement density
of 0.45 at 34.02 um left 31 tracks. We took 36.18 um. With the narrower
placed slice the die lost 15 um of width, and the route overflows by 23 to 54
tracks, all within 20 um of the centre line. A spine of 37.26 um did not
change that (53 tracks).

South pins
----------

Spread along the south edge in channel order, each half of a beat crosses the
spine to the deal buffers of the other half, and the global route overflowed
by 615 tracks with 926 mm of wire. Grouped about the channel between the south
slices, with the beat register at the centre, it overflowed by 158 tracks with
887 mm (both at 34.02 um). The ``act_`` pins are grouped.

``act_valid`` and ``wgt_valid`` act within the cycle on all four deal buffers
or all 73 weight registers. With them 34 um from ``clk`` the worst input path
was -65 ps (``act_valid`` to a deal buffer's use count), and with the controls
next to ``clk`` and the data bits further out it was +57 ps.

Slice port budgets
------------------

``flow/stonefish_zsd/slice_budgets.tcl`` gives, for each group of slice pins,
the latest arrival from the spine's registers and, for outputs, the delay
after the slice pin and the setup of the spine register, over all four slices.
Clocks are ideal, so the trunk's skew at the slice clock pins comes on top.
The first column is the trial with the slice's 180 ps budgets, where
placement pulled the spine's registers towards the pins. The second is the
placed top with the slice's views, which ask for much less, so nothing pulled.

.. list-table::
   :header-rows: 1

   * - group
     - spine register
     - at 180 ps budgets (ps)
     - with the views (ps)
     - farthest (um)
   * - ``in_valid``
     - link register, one for each slice
     - 128
     - 172
     - 48
   * - ``in_tag``, ``in_tile``, ``in_block``, ``in_last``
     - link register, one for each slice
     - 201
     - 200
     - 45
   * - ``in_data``
     - link register, one for each slice
     - 251
     - 402
     - 229
   * - ``wgt_``
     - weight register, shared by the four slices
     - 210
     - 424
     - 169
   * - ``cfg_``
     - configuration register, shared by the four slices
     - 349
     - 443
     - 236
   * - ``rst_n``
     - reset synchronizer, shared by the four slices
     - 316
     - 529
     - 165
   * - ``out_``, done
     - egress register
     - 96 + 65 setup
     - 156 + 60 setup
     - 99
   * - ``in_credit``
     - credit counter
     - 31 + 40 setup
     - 99 + 44 setup
     - 47

A link register beside its pins delivers in about 130 ps, so 180 ps holds for
``in_`` once placement keeps the link registers at the pins. The registers
that one spine copy shares among four slices cannot meet 180 ps. Either the
spine keeps one copy for each slice beside its pins, or the slice budgets for
``wgt_`` become 220 ps and for ``cfg_`` and ``rst_n`` 350 ps. The top needs
161 ps after an output pin when pulled, so the slice's 180 ps output budget
holds.

Power grid
----------

``check_power_grid`` found every shape of VDD and VSS connected, the slices'
M6 straps included. The M9 straps lie under 24 columns of bumps, 17.03 um
apart and alternating between the nets, in seven rows 35 um apart, so each net
has 84 bumps at most 34.06 um apart (``flow/stonefish_zsd/bumps.tcl`` writes
them as sign-off sources). With each slice taken at 60 mW (36 mW of SRAMs and
an assumed 24 mW of logic) and M8 and M9 at 8.4e-3 and 8.9e-3,
``analyze_power_grid`` gave 1.25% of drop on VDD and 0.77% on VSS at 0.7 V,
against the top's 2.25%. The abstract spreads a slice's current evenly over
its straps, so the density of the bank rows is not seen here.

Not run
-------

Clock tree, routing and sign-off were not run, nor the early sign-off. The
false paths from ``rst_n`` and ``hresetn`` past the reset synchronizers' test
bypass have no proof yet.
