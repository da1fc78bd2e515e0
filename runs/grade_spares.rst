Spare cells in the 1.25 GHz base
================================

Both levels of the grade were laid out again with spare groups, as the
floorplan of the specification asks for a metal-only change. A group is 15
RVT cells (two ``INVx2``, two ``NAND2xp5``, two ``NOR2xp33``, ``AND2x2``,
``OR2x2``, ``AOI22xp5``, ``OAI22xp5``, ``XOR2xp5``, ``BUFx4``, ``SDFHx1``,
``TIEHIx1`` and ``TIELOx1``) in two abutting rows, 5.1 um of row and
1.385 um2. ``spares.tcl`` of each grade level puts the groups in after global
placement, from the procedures in ``flow/zsd_slice_1250/spare_groups.tcl``.
Every input of a group is tied low by its own ``TIELOx1`` (net
``spare_<group>_tie_low``), every output is open, the combinational cells,
the ties and the tie net are ``dont_touch``, and the flop is not. The scan
stitch runs before the spares exist, so no spare flop is on a chain.

Every layout here comes from ``make final-zsd_slice_1250
views-zsd_slice_1250 NUM_CORES=4`` and ``make final-stonefish_zsd_1250
NUM_CORES=4`` on commit 62a78f5 with the spare files (not yet committed).
Flow slack is from ``build/LEVEL/final_report.txt`` (setup at SS, hold at FF,
functional mode), sign-off slack from ``signoff run ... --only
slack,electrical`` and the spare figures from ``check-spares`` in ``make
check-1250``. The SRAMs have typical views only, so every figure through them
is an estimate.

Grid
----

A staggered grid with pitch ``p`` along the rows and rows ``s`` apart reaches
every point of the plane within ``p/4 + s/2``. The script lays it for 2 um
less than the 25 um of the rule, for the moves of detailed placement and
repair, tries pitches from 24 um in steps of 3 um with the row spacing that
the bound gives and four offsets along x and three along y, adds a group for
any point still out of reach, drops every group whose points are all reached
by another, and keeps the grid with the fewest groups. No group stands in a
macro or its halo, a channel between macros (a gap of 10 um or less) or 1 um
past its ends, a region or a placement blockage, or where global placement
filled more than 70% of the 6 um square around it. The named groups are
placed first, at the free place nearest the cell of their logic that lies
nearest the logic's centroid.

The slice samples the centres of its logic cells after global placement, so
the two rows under each weight bank, which hold no logic, need no group. The
spine samples every square micron of its rows instead, with 1 um more of
margin, because its repair buffers the long buses in rows that global
placement left empty.

Runs of the top
---------------

The slice passed on its first run. The top took four:

.. list-table::
   :header-rows: 1

   * - run
     - groups (cells)
     - farthest cell
     - setup
     - hold
     - first global route overflow
     - spare check
   * - top 1: cells sampled
     - 26 (390)
     - 26.1 um
     - +12.0
     - +14.5
     - 4
     - fail
   * - top 2: rows sampled
     - 27 (405)
     - 28.6 um
     - +17.0
     - +7.6
     - 36
     - fail
   * - top 3: crowded rows refused
     - 29 (435)
     - 26.5 um
     - +18.3
     - -4.2
     - 8
     - fail
   * - top 4: no group in a blockage
     - 36 (540)
     - 23.0 um
     - +20.7
     - +2.1
     - 21
     - pass

In run 1 a repair buffer (``rebuffer35877``) stood at the band's north edge
between two grid columns, 26.1 um from the nearest group, in rows where
global placement had left no cell to sample, so the spine samples its rows
from run 2 on. In run 2 ``rebuffer40517`` stood 28.6 um out, in the 1 um at
the mouth of the channel between the north slices, which the script had left
out of its samples as it left it out of the places, and group ``g02`` was
spread over 12.4 x 7.0 um by detailed placement among the port buffers at the
band's south edge. Run 3 samples the mouths and refuses places that global
placement filled past 70% (the port buffers fill 85 to 95% of their rows),
and still group ``g24`` came out 13.4 um wide and ``hold48436`` 26.5 um from a
group. Comparing the groups' places stage by stage showed the cause::

  g14 gp(8.3,135.8)   final(9.4,126.1)  move 10.8
  g19 gp(173.0,135.8) final(171.6,125.3) move 12.0
  g06 gp(189.8,108.3) final(189.8,113.5) move 5.3

All 13 groups of the upper row and two of the lower one moved in the
legalization after the clock trunk (``tree_repair.tcl``, max displacement
9.6 um), each to just inside the soft blockages that the floorplan keeps over
the 10 um of rows along the slices (y below 112.06 and above 128.24). From
run 4 on no group stands in a blockage, soft ones included. The groups then
stand in the 16 um between the blockages and reach the band's edges from
there. The grid kept has a 48 um pitch with rows 20 um apart, completed and
thinned to 34 groups, 36 with the named ones. None of them moved more than
legalization does.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slice, release 1.2
     - slice with spares
     - top, release 1.2
     - top with spares (run 4)
   * - groups (grid and named)
     - none
     - 20 (18 and 2)
     - none
     - 36 (34 and 2)
   * - spare cells
     - none
     - 300
     - none
     - 540
   * - farthest logic cell from a group
     - n/a
     - 23.1 um (``_25069_``)
     - n/a
     - 23.0 um (``rebuffer16249``)
   * - named groups, nearest cell of the logic
     - n/a
     - ``u_config`` 1.1 um, ``u_steal_arbiter`` 0.8 um
     - n/a
     - ``u_ahb_regs`` 4.4 um, ``u_core_status.cfg_*`` 3.2 um
   * - cells placed
     - 24,528
     - 24,830
     - 30,850
     - 31,822
   * - utilization, synthesized netlist and spares at the floorplan
     - 50.6%
     - 50.8% (27.7 um2 of spares)
     - 86.8%
     - 86.8% (49.9 um2 of spares)
   * - SLVT share
     - 5.1%
     - 2.5%
     - 12.7%
     - 12.7%
   * - flow setup / hold (ps)
     - +38.8 / +6.6
     - +29.2 / +12.7
     - +15.1 / +14.6
     - +20.7 / +2.1
   * - sign-off setup / hold (ps)
     - +45.3 / +11.2
     - +34.0 / +14.3
     - +10.6 / +13.8
     - +9.6 / +2.9
   * - first global route overflow (tracks)
     - 16
     - 7
     - 371
     - 21

Flat timing across both levels (``check-flat``) keeps +24.2 ps of setup at
SS and +6.8 ps of hold at FF in the functional mode, against +25.4 and +14.4
ps in release 1.2. Sign-off's ``slack`` and ``electrical`` passed at both
levels.

The slice's worst setup path is now ``cfg_valid`` to
``u_config.steal_threshold[5]`` (+29.2 ps), an input under the slice's own
budget, with two hold buffers on it, and no group stands on it: the
``config`` group sits 1.1 um from the nearest ``u_config`` cell, beside the
threshold flops. The slice came out byte for byte the same in three builds,
including two on later versions of ``spare_groups.tcl``, whose changes
(channel mouths, crowded rows, blockages) found no place of the slice's
groups to refuse. The script as committed gives the same groups as these
layouts on both levels' ``3_3_place_gp.odb``.

At the top the first global route overflowed by 21 tracks on 21 gcell
edges, all with free tracks, against 371 in release 1.2. The four runs gave
4, 36, 8 and 21 tracks, so the overflow follows the placement more than
anything the runs changed on purpose, and the 371 of release 1.2 is not
explained by this.

What is open
------------

``check-budgets`` fails at two pins of the routed top, and so ``make
check-1250`` passes 6 of 7 checks::

  u_slice_0  in_        input  max  in_data[68]               300.6    300.0     -0.6  FAIL
  u_slice_2  in_        input  max  in_data[68]               311.5    300.0    -11.5  FAIL

Both pins are fed by their deal buffer's ``link_data[68]`` register, which
global placement put about 200 um east of its slice's ``in_`` pins (x = 309
and 293 um against pins near x = 91 um), where release 1.2 had it at 246 and
122 um. The registers stand there already after the first global placement
(``3_1_place_gp_skip_io.odb``), before any spare exists in the top, so the
cause is upstream of the top's spares: the grade slice with spares has new
timing views, and the top was synthesized again against them (21,544 cells
in synthesis) and placed anew. The repair
after the tree holds these pins to their budgets with a 20 ps margin, which
the 220 um chains of ``BUFx12f`` used up by the routed top. Nothing was
changed for this yet.

The top's hold at FF is +2.1 ps in the flow and +2.9 ps at sign-off, against
+14.6 and +13.8 in release 1.2, at the ``act_data`` inputs of
``u_ingress.beat_data``. It is met, with little left.

Only ``slack`` and ``electrical`` of sign-off were run on these layouts, not
a whole sign-off of either level.

Bad input
---------

``make check-1250-cases`` moves group ``g00`` of the routed grade slice to
0.3 um above the first SRAM (``tests/cases/spares_in_halo.tcl``), and the
check must fail on that copy. It does, on the halo and on the reach that
``g00`` gave::

  FAIL group g00: in a macro's halo at (67.0 90.1)
  FAIL _34134_ is 28.7 um from the nearest group, past 25 um
  spare result: 24 checks, 2 faults
