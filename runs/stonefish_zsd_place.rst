Top floorplan and placement trials
==================================

These runs set the top's outline, spine height and south pin order, and
measured the slice port budgets that the top can give. The placed slice's
views did not exist yet, so the slices stood in as a provisional abstract of
the plan's outline (205.2 x 102.06 um, the 879 pins on M5 in the plan's order,
M6 supply straps symmetric about the centre line). Every timing figure here
rests on that abstract and is an estimate.

The spine was the RTL of commit 7297e1f, synthesized with the slice as a black
box: 21,791 cells, 10,350 of them registers, 4,022 um2. The trials of the
spine height and of the pin order ran on the same RTL just before that commit
(21,730 cells). The flow ran the hooks in ``flow/stonefish_zsd/`` through
detailed placement at the slow corner, with scan flops swapped and the eight
spine chains stitched.

.. image:: stonefish_zsd_place.png
   :width: 600

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 424.656 x 244.62 um, 103,880 um2
   * - core
     - 2.16 to 422.496 um in x, 2.16 to 242.46 um in y
   * - channel between the slices of a row
     - 9.936 um (the specification allows 12)
   * - spine band
     - 36.18 um, 14,317 um2 of rows
   * - spine cells after placement
     - 29,483 cells, 5,402 um2, 37.7% of the band
   * - SLVT cells
     - 2.4%

Spine height
------------

At a spine of 34.02 um the first global route overflowed by 158 tracks on M2,
M4 and M6, all near the centre where the ingress register feeds the deal
buffers of both halves. At 36.18 um, with the same netlist and pins, it
overflowed by 3 tracks and the wire length fell from 887 to 865 mm. Lowering
the placement density to 0.45 at 34.02 um left 31 tracks of overflow. We
took 36.18 um.

South pins
----------

We tried two orders of the ``act_`` pins. Spread along the south edge in
channel order, each half of a beat crosses the spine to the deal buffers of
the other half, and the global route overflowed by 615 tracks with 926 mm of
wire. Grouped about the channel between the south slices, the beat register
sits at the centre, and the same route overflowed by 158 tracks with 887 mm
(both at 34.02 um). The pins are grouped.

``act_valid`` and ``wgt_valid`` act within the cycle on all four deal buffers
or all 73 weight registers. With them 34 um from ``clk`` the worst input path
of one placement was -65 ps (``act_valid`` to a deal buffer's use count).
With the controls next to ``clk`` and the data bits further out it was
+57 ps.

Timing
------

The two placements below differ only in the slice view. The first takes a
setup of 30 ps at the slice inputs and 300 ps from clock to the slice
outputs, which leaves the slice boundary free. The second gives each slice
pin the slice's own budget of 180 ps in and out.

.. list-table::
   :header-rows: 1

   * - slice view
     - setup WNS
     - setup TNS
     - hold WNS
     - worst path
   * - boundary free
     - +27.4 ps
     - 0
     - +50.5 ps
     - deal buffer read select to the link register
   * - 180 ps budgets
     - -164.7 ps
     - -9,947 ps
     - +29.9 ps
     - configuration data to all four slices

With the boundary free the worst path runs from a deal buffer's entry state
through the read select, which fans out to 128 multiplexers, to the link
register beside the slice pins. Its cause is the RTL's depth and the pull
between the deal entries and the slice pins. With the slice budgets, the
ports that one spine register drives into all four slices miss: the
configuration write, the weight row and the synchronized reset reach pins up
to 230 um apart. ``stonefish_zsd_place_paths.txt`` holds the paths.

Slice port budgets
------------------

``flow/stonefish_zsd/slice_budgets.tcl`` measured the second placement: the
latest arrival at each group of slice pins from the spine's registers, and for
outputs the delay after the slice pin with the setup of the spine register,
over all four slices. No timing repair had run, and clocks are ideal, so the
trunk's skew at the slice clock pins comes on top.

.. list-table::
   :header-rows: 1

   * - group
     - spine register
     - farthest (um)
     - latest (ps)
   * - ``in_valid``
     - link register, one for each slice
     - 27
     - 128
   * - ``in_tag``, ``in_tile``, ``in_block``, ``in_last``
     - link register, one for each slice
     - 51
     - 201
   * - ``in_data``
     - link register, one for each slice
     - 168
     - 251
   * - ``wgt_``
     - weight register, shared by the four slices
     - 160
     - 210
   * - ``cfg_``
     - configuration register, shared by the four slices
     - 231
     - 349
   * - ``rst_n``
     - reset synchronizer, shared by the four slices
     - 227
     - 316
   * - ``out_``, done
     - egress register
     - 122
     - 96 + 65 setup
   * - ``in_credit``
     - credit counter
     - 29
     - 31 + 40 setup

A link register beside its pins delivers in about 130 ps, as ``in_valid``
shows, so 180 ps holds for ``in_`` once placement pulls the link registers to
the pins. The shared registers cannot meet 180 ps. Either the spine keeps one
copy for each slice beside its pins, or the slice budgets for ``wgt_`` become
220 ps and for ``cfg_`` and ``rst_n`` 350 ps. The top needs at most 161 ps
after an output pin, so the slice's 180 ps output budget stands.

Power grid
----------

``check_power_grid`` found every shape of VDD and VSS connected, the slices'
M6 straps included. With 84 bumps on each net, 35 um apart over the whole die
(``flow/stonefish_zsd/bumps.tcl``), each slice taken at 60 mW (the 36 mW of
its SRAMs and an assumed 24 mW of logic) and M8 and M9 at 8.4e-3 and 8.9e-3,
``analyze_power_grid`` gave 0.97% of drop on VDD and 0.98% on VSS at 0.7 V,
against the top's 2.25%. The slice abstract spreads its current evenly over
its straps, so the bank rows' density is not seen here.

Not run
-------

Clock tree, routing and sign-off were not run. The early sign-off needs
``signoff/stonefish_zsd.toml``, which does not exist yet. The false paths
from ``rst_n`` and ``hresetn`` past the reset synchronizers' test bypass have
no proof yet.
