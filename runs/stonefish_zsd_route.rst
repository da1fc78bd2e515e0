Top clock tree, routing and sign-off
====================================

These runs took the placed top through its clock trees, timing repair, global
and detailed routing, fill and the GDS, merged with the slice's routed GDS, and
gave the routed layout to sign-off. The last run is ``make final-stonefish_zsd``
on commit 92913fb with six threads, with the slice as the views of its routed
layout (``build/zsd_slice/views``, from commit f65502a). The SRAMs inside the
slice have typical views only, so every figure on a path through a slice is an
estimate. The picture is ``build/stonefish_zsd/final.png`` of the closure re-flow (d64d5d9), drawn by ``flow/stonefish_zsd/picture.tcl``.

.. image:: stonefish_zsd_route.png
   :width: 600

Clock trunk
-----------

Left on ``clk`` with the spine's 10,233 registers, the four slice clock pins
are sinks whose insertion delay the tree builder balances from the port on. It
gave the slices their own branch at 181 to 208 ps and delayed the spine's
registers to 446 to 460 ps, the slices' longest clock tree path included,
with 650 buffers in 11 levels.

The slice clock pins now leave ``clk`` before the tree, and the builder makes
the spine's tree alone: 844 LVT buffers in 7 levels, 366 to 373 ps at the slow
corner with a skew of 7.2 ps against a bound of 25 ps. The first 120 ps of it
is the unbuffered wire from the port up the channel between the south slices,
which has no rows. After the tree a trunk of three buffers feeds the slices.
Its head stands on the spine's centre line midway between the west and the
east pair of clock pins, 7 um east of the die's centre, so both arms are
104 um long although the east pins stand 14 um further out. Each arm ends in a
buffer between the two slices of its side, which drives their pins 18 um up
and down. The four pins arrive within 0.5 ps of each other.

The head hangs on the tree's net that puts each slice's mean register arrival,
its pin arrival plus the mean of its view's shortest and longest clock tree
path (146 and 233 ps), nearest the spine registers' mean. That mean of the
view is 190 ps at the slow corner, and the slice's own registers average
192.5 ps there. The nets tried, from the port down:

.. list-table::
   :header-rows: 1

   * - head on
     - slices' mean less the spine's, slow corner (ps)
   * - the port's net ``clk``
     - +2.8
   * - the root buffer's net
     - +3.6
   * - the next level
     - +34.4
   * - a leaf
     - +66.5

On the port's net the slices are 2.8 ps behind the spine at the slow corner
and 6.1 ps behind at the fast one. The ``hclk`` tree at the west end has 12
buffers, 98 ps of latency and 0.6 ps of skew.

Runs
----

The first routed top kept the stock flow's repairs. Global routing's repair
put 12,413 buffers on 11,284 nets that run over or into the slices, against
crosstalk that no limit asks for, and the cell area rose to 7,786 um2. That
buffering is turned off from global routing on. Its sign-off timing failed
removal in the shift mode only::

    fail removal/shift/FF: -0.019333 ns (at least 0), rst_n to u_core_reset_sync/meta_stage[0]$_DFF_PN0_/RESETN; 3 of 4 endpoints miss

In that mode the tester drives ``rst_n`` at the registers' mean clock arrival,
and the synchronizer's first stages are clocked 36 ps after the mean at the fast
corner. The flow repaired the functional mode alone, where ``rst_n`` has no
hold check, so nothing padded this path. The tree's repair now loads both
modes as scenes of their own at both corners (``flow/stonefish_zsd/modes.tcl``).

In the second run the fast corner's hold on the extraction came out at
-0.4 ps on ``act_data[351]`` into the ingress register, against 15 ps of
margin at global routing, and shift removal was still 9.6 ps short, because
global routing's repair reads the functional mode alone. A repair of both
modes on the extracted wires now follows detailed routing, and routes and
extracts again after each round. Its first try took delay cells, which the
flow bars, because the routing step sets no barred cells. The hook sets them.

Slack is in ps from the flow's report on its extraction: setup at the slow
corner, hold as the worst of both modes at the fast corner. Overflow is global
routing's demand over its derated capacity after the last repair, with free
tracks on every edge. Cell area leaves out fill, taps and the slices.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS
     - hold WNS
     - overflow
     - router markers
     - cells
     - cell area (um2)
   * - 1, stock repairs
     - 37.3
     - -23.0 (shift)
     - 1,546
     - 0
     - 51,156
     - 7,786
   * - 2, no crosstalk buffers, both modes at the tree
     - 41.7
     - -9.6 (shift)
     - 1,767
     - 0
     - 39,088
     - 6,865
   * - 3, and both modes on the extraction
     - 41.5
     - 12.5 (shift)
     - 1,767
     - 0
     - 39,428
     - 6,895

The last run took 46 s for the tree and its repair (2.6 GB), 52 s for global
routing (1.4 GB), 45 s for detailed routing and its repair (2.6 GB), 10 s for
fill and extraction and 21 s for the merge. It holds 9,399 hold cells (5,199
after the tree, 3,860 at global routing, 340 on the extraction), nearly all on
scan inputs, and 7.4% SLVT cells. Detailed routing ended with no marker and
829 mm of wire, 40% of it on M7.

AHB reset bypass
----------------

Synthesis maps each reset synchronizer's test bypass to one OA222 whose
consensus term joins the raw reset to the synchronized one. With
``test_mode`` at 0 the term cancels, but case analysis cannot see that, so
``hresetn`` reached ``hreadyout`` and ``hresp`` under its 888.8 ps bound less
the 1 ns output budget, -270 ps. The functional constraints cut the arc
from ``C1`` to ``Y`` of that gate, with the reduction written above it. The
crossing search finds the same joins from ``rst_n`` and ``hresetn`` to the
registers that their synchronized resets reach, and the configuration lists
them as scheme ``other``. A bypass built as a gate that case analysis closes
would remove both.

Flat timing
-----------

``make check-flat`` times both levels flat, each slice as its own routed
netlist and extraction. Across the slice boundary the trunk leaves at least
37 ps of hold at the fast corner and 93 ps of setup at the slow one.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
     - across, setup
     - across, hold
   * - func
     - SS
     - 30.5
     - 31.0
     - 93.6
     - 97.3
   * - func
     - FF
     - 213.1
     - 10.9
     - 445.5
     - 41.9
   * - shift
     - SS
     - 3,526.5
     - 31.0
     - 4,251.3
     - 93.8
   * - shift
     - FF
     - 3,755.1
     - 10.9
     - 4,565.6
     - 38.2

The worst setup path runs from ``wgt_valid`` into the spine's weight register,
11 ps worse than with the views, because flat timing takes the ports' mean
clock arrival over the slices' registers too. The worst hold path is a scan
input inside a slice, as in the slice's own run.

Sign-off
--------

The whole run of ``signoff/stonefish_zsd.toml`` on the last run's DEF and GDS
took 75 minutes with six cores, 62 of them in the DRC deck, which ran on 205
of the die's 1,025 windows. Slack, clocks, electrical, crossings, routing, DRC and LVS passed. At
sign-off the worst setup slack is 32.6 ps and the worst hold slack 11.4 ps, over
both modes and the three corners. The 176,624 markers that the deck finds lie
in the 15 rules that stock blocks also break. The top draws 438.9 mW, of which
the four slices take 102.1 mW each from their own run.

Five checks failed::

    FAIL  structure    5 of 6 items passed, 68 s
    FAIL  ir           0 of 2 items passed, 1405 s
            fail drop/VDD: 2.8841 % (at most 2.25), 20.2 mV at u_slice_3 (308.853, 170.544)
    FAIL  gatesim      0 of 20 items passed, 1614 s
    FAIL  mutants      1 of 2 items passed, 3149 s
    FAIL  levels       0 of 1 items passed, 0 s

The 46 unread AHB-Lite inputs (the byte and upper address bits, ``hburst``,
``hprot``, ``htrans[0]`` and ``hwdata[31:16]``) are now allowed with the
interface specification's reasons, and a run of ``structure`` alone passes.
The supply drop follows from the slices' power: the grid and its bump rows
35 um apart were laid out for 60 mW a slice, and each slice draws 102.1 mW.
The gate-level runs fail from random starts on an assertion in the slices'
staging window, which fires before the core reset has reached the slice. The
mutants are the bench's, and the levels check waits for a whole run of the
slice that passes on the same RTL.

Since then the slices' assertions wait for their reset (commit 9d00a31), and
the slice's GDS is written without time stamps, which made the top's merge run
again on the same layout. On that GDS and RTL, ``structure``, ``gatesim`` and
``levels`` alone gave::

    PASS  structure    7 of 7 items passed, 44 s
    FAIL  gatesim      20 of 21 items passed, 187 s
            fail pending/*: nothing fails under the pending row stonefish_zsd:gatesim: remove the row
    OPEN  levels       0 of 1 items passed, 0 s

The gate-level row is gone, and a second whole run on commit 1f94b23 (79
minutes) gave 27 passes. ``stonefish_zsd_signoff.txt`` holds its verdict
lines::

    OPEN  ir           0 of 2 items passed, 1254 s
    PASS  gatesim      20 of 20 items passed, 1255 s
    FAIL  mutants      2 of 3 items passed, 3395 s
            fail pending/*: nothing fails under the pending row stonefish_zsd:mutants: remove the row
    PASS  drc          3 of 3 items passed, 4756 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

The bench now catches enough mutants at the top, and that row is gone. The
drop and the levels check stand in ``signoff/pending``.

Not run
-------

No whole run followed the removal of the mutants row. The ``clocks``
check and the flat timing read the views and netlists as they are, so the
slices' figures through their SRAMs rest on typical views. The drop was not
analysed by layer, so the share of the M8 and M9 straps and of the bump pitch
in it is not known.

Closure re-flow
---------------

For the closure the top was built again from its floorplan with the slice's
re-flowed views, on commit d64d5d9 (``make final-stonefish_zsd``, four
threads). The changes, each with its own record:

- each reset synchronizer's test bypass is one kept AO22, so case analysis
  closes the pin's arc and the OA222 arc cut is gone
  (``runs/stonefish_zsd_exceptions.rst``);
- the spine's scan chains take their flops clock gate by clock gate
  (``runs/scan_hold_cells.rst``);
- one buffer at the north end of the clock entry's wire takes the wire for
  both branches, the wire has double spacing, and the slice arms hang on the
  buffer's net without the trunk head (``runs/stonefish_zsd_clock_entry.rst``);
- the M8 and M9 straps are 2.0 um wide (``runs/stonefish_zsd_ir.rst``).

The flow's final report, extracted, with the slices as their views, in ps:

.. list-table::
   :header-rows: 1

   * - 
     - run 3 (92913fb)
     - re-flow (d64d5d9)
   * - setup, ``func``, slow corner
     - +41.5
     - +85.3
   * - hold, fast corner
     - +12.5
     - +13.3
   * - spine cells
     - 39,428
     - 30,730
   * - hold cells
     - 9,399
     - 646
   * - cell area
     - 6,895 um2
     - 6,286.3 um2

Three tries came before it. With the trunk head on the entry buffer's net the
slices were 25.8 ps late on the placement's estimate, which led to the arms
hanging on that net themselves. The first layout with the entry buffer named
the buffer and its net alike, and sign-off's netlist reader refused it
(``crossings`` stopped with "Cannot add cell ``\clock_entry``"), so the net
was renamed. The layout after that asked for double width on the wire as well,
but the router kept the default width, because the kit's width tables allow
no double width on M4 to M7, so the rule now asks for double spacing alone. On the routed layout the slices' registers turned out about
9.5 ps ahead of the spine's at the slow corner, where the placement's
estimate had them 10.6 ps behind.
