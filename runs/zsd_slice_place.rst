Slice floorplan and placement
=============================

These runs set the slice's outline from its first synthesis and took the
slice RTL through global and detailed placement at the slow corner. The clock
is ideal, since no tree is built yet, and the SRAMs have typical views only, so
every timing figure here is an estimate. The picture and the worst paths
(``zsd_slice_place_paths.txt``) come from ``make place-zsd_slice`` on the RTL
of commit 365d784; the picture is ``build/zsd_slice/place.png`` as the
Makefile draws it.

.. image:: zsd_slice_place.png
   :width: 600

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - flip-flops
     - clock gates
     - area (um2)
     - SLVT
   * - 9692a7c, first synthesis
     - 21,511
     - 5,381
     - 56
     - 9,783 (3,042 cells, 6,741 macros)
     - 10.4%
   * - 365d784
     - 20,603
     - 5,526
     - 56
     - 9,743 (3,002 cells, 6,741 macros)
     - 4.0%

Cell counts include the 12 macros. Synthesis takes 8 s and 405 MB.

Outline
-------

The first synthesis sets the core at 50% utilization. The core is 197.802 um
wide (3,663 sites) and 98.82 um high (366 rows, an even number), 19,547 um2,
about 2:1. The die adds 0.54 um above and below the core, so that the M5
straps end short of the north pins, and is 197.802 x 99.9 um. On the RTL of
365d784 the same core is 49.8% full after synthesis and 54.1% after
placement, with scan flops, taps and repair buffers (26,588 cells, 23,097 of
them logic, 5,526 scan flops, 5.0% SLVT).

.. list-table::
   :header-rows: 1

   * - macros
     - place (lower left, um)
     - orientation
   * - weight banks of lanes 0 to 3
     - x 0, 24.732, 41.526, 66.204; y 2.16
     - MY, R0, MY, R0
   * - weight banks of lanes 4 to 7
     - x 114.858, 139.59, 156.384, 181.062; y 2.16
     - MY, R0, MY, R0
   * - entry banks 0 to 3
     - x 64.962, 81.324, 89.802, 106.056; y 56.16
     - MY, R0, MY, R0

The places are those of the routed slice's DEF, in die coordinates, after
``flow/zsd_slice/macros.tcl`` has moved each macro up by whole rows until its
M4 pins lie on the tracks (six rows for the weight banks, seven for the entry
banks) and east by whole sites where a back-to-back neighbour stood closer
than 72 nm (the weight banks of lanes 2 and 6 by one site, entry bank 2 by
two).

Each facing pair leaves an 8 um channel for the SRAM pins, and the pairs
stand back to back against the side edges, so no short row is left between
them. Every row piece, the channel rows included, has a tap at each end.

Timing by stage
---------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - instances
   * - synthesis, ideal wires by fan-out, before buffering
     - -34.4
     - -16,306
     - 20,603
   * - global placement
     - +28.3
     - 0
     - 26,624
   * - placement repair
     - +28.3
     - 0
     - 26,626
   * - detailed placement with setup repair
     - +73.8
     - 0
     - 26,600

On the earlier RTL of 7297e1f, legalization took the latest path from
+57.9 ps to -1.4 ps, and the placement improvement after it brought back
+7.6 ps. The path ran from the prefix sum's count through a chain of full
adders into the staging window's end, and one ``FAx1`` drove five loads with a
slew of 270 ps. A setup repair with a 40 ps margin and a second legalization
now follow detailed placement, which gave +90.3 ps on that RTL. On 365d784
legalization itself lost nothing, the placement improvement gave +43.2 ps and
the repair +73.8 ps. The repair first ran without the flow's barred cells,
since the detailed placement step sets none, and put in 5,686 cells of the xp
sizes; it now sets them itself.

The latest path on 365d784 runs from lane 7's ``issue_valid`` to the slot
table's ``issued`` count of slot 15. The issue bit crosses from the east lanes
to the slot table in the middle (18 fF behind a BUFx2, then an INVx1 with 12
loads and 127 ps of slew), and each slot's count adds the eight lanes' issue
bits through a ripple of four full adders in one cycle. The RTL's adder sets
most of it and the distance the rest; a stronger driver would take about
50 ps. The next paths are lane 0's ``more`` flag (the chain across the
lanes), the prefix sum's held channel and the steal arbiter's candidates, all
of logic depth.

Density
-------

The steal arbiter's and the configuration decoder's registers, placed by a
first global placement, mark two areas that a partial blockage keeps at 55%
during the main global placement.

.. list-table::
   :header-rows: 1

   * - area
     - place (um)
     - cells over the free room
   * - steal arbiter
     - (121.7, 41.2) to (158.3, 84.3)
     - 27.1%
   * - configuration decoder
     - (64.3, 91.9) to (77.6, 99.4)
     - 26.2%

CI checks
---------

``make ci-place-zsd_slice`` passes in both modes: 12 macros legal, every supply
pin on its net, both grids whole, no SDC name without a match and nothing that
``check_setup`` reports. The netlist after global placement, with the chains
stitched and the scan outputs taken off, is equivalent to the RTL with
``scan_en`` at 0. The checks were seen to fail once on each bad input: an SDC
with a port that does not exist, an SDC without the ``out_`` delays (621
unconstrained endpoints), a weight bank moved onto its neighbour, and one
flop's VDD pin cut.

Power grid
----------

A vectorless estimate of the placed slice at the typical corner (0.7 V, 0.1
toggles a cycle at the inputs, 88 mW of which 50 mW in the SRAMs' own
Liberty power, fed at the M6 pins) gave a worst static drop of 14.7 mV, 2.1%,
with the usual M5 pitch of 5.4 um. The drop lay in dense logic at the M1 and
M2 rails and their via stacks between the straps, not at the macros. At a
pitch of 2.7 um it fell to 1.2%, and at 1.8 um to 0.62% (4.3 mV). With the
barred cells kept out of the repair the placed slice draws 90 mW and drops
0.73% (5.1 mV), just within the slice's 0.75% share. With the M6 straps of
each net every 2.7 um as well it drops 0.59% (4.1 mV). The straps now take
about a fifth of the M5 tracks and three tenths of the M6 tracks. The sign-off's own analysis with the
workload's activity and 3 mW an SRAM has not been run.

Runtime
-------

On 4 threads the layout steps took 1 to 3 s each up to the grid, 10 s and
723 MB for global placement, 4 s for the placement repair and 11 s and
743 MB for detailed placement with its repair. From synthesis to the views
and the CI checks, ``make`` takes under 2 minutes.

Open
----

The early sign-off on the placed DEF passes lock, taps, exceptions and
constraints, and fails ``sdc`` only for want of ``[[timing.port]]`` entries:
the slice's budgets (inputs 0.01 to 0.18 ns, outputs 0 to 0.18 ns, 2 ns in
shift, drivers ``BUFx2_ASAP7_75t_R`` and ``BUFx4_ASAP7_75t_R`` on ``clk``,
5 fF loads) are not yet in the sign-off configuration. Hold and the shift
mode's timing were not analysed in these runs.
