Slice clock tree, routing and sign-off
======================================

These runs took the placed slice through the clock tree, timing repair,
global and detailed routing, fill and the GDS, and gave the routed database to
a whole sign-off run. Everything below comes from ``make final-zsd_slice
views-zsd_slice`` on commit f65502a with six threads, and from ``signoff run
signoff/zsd_slice.toml`` on its DEF and GDS. The SRAMs have typical views only,
so every timing figure through them is an estimate. The picture is
``build/zsd_slice/final.png`` as that rule draws it.

.. image:: zsd_slice_route.png
   :width: 600

Macros on the tracks
--------------------

The first global routing stopped before it began. The router's pin access found
no access point for 1,730 SRAM pins (``DRT-0073``), because the macros stood
exactly where the floorplan put them, with their M4 pins 12 and 30 nm off the
M4 tracks. Once the pins were on the tracks, detailed routing left 11
markers. Six of them were M1 to M4 spacing between the obstructions of the
back-to-back macros, which the site grid had left 10 and 20 nm apart, where
wide M4 needs 72 nm. The others were pins hemmed in by an entry bank's own M4
supply stripes.

``macro_snap.tcl`` (since folded into ``macros.tcl``) now runs right after macro
placement. It moves each macro
up by whole rows until its pins are on the M4 tracks (six rows, 1.62 um, for
the weight banks and seven for the entry banks), then moves a macro east by
whole sites until it clears its west neighbour by 72 nm (lanes 2 and 6 by
0.054 um, entry bank 2 by 0.108 um). The macros stay on the site and row grid
that the CI check asks for. Detailed routing then ended with no marker, the
pins in the supply stripes' line included. The move belongs in ``macros.tcl``
itself.

SRAM clocks
-----------

The SRAM clock pins leave the clock net before the tree is built and return
after it. Hung on the nearest leaf net, one entry bank's four pins loaded a
single leaf buffer and were clocked at 361 ps against the registers' 199 to
219 ps, and one weight bank landed behind a lane's clock gate. Each pin now
gets a buffer of its own on the ungated tree. At the registers' latency, 252
SRAM inputs missed hold by up to 42 ps at the fast corner, all on the staging
window's writes into the entry banks, which would have taken some 1,000 delay
cells in the 8 um pin channels. The paths into the SRAMs had at least 164 ps of
setup slack, and those out of them 390 ps, so a planned clock lead was taken
instead. Each SRAM buffer moves up the tree while its pin's inputs have under
15 ps of hold slack, and never onto the port's net. A first try that walked up
to the port loaded it with 17 buffers and put 82 ps on the port's net alone.
The read clocks of the entry banks stay at the leaves, since their address
paths from the bank-read arbiter had only 0 to 8 ps of setup slack when led.

On the routed layout at the fast corner, the registers' mean arrival is
123.7 ps. The entry banks' write clocks arrive 39 to 46 ps ahead of it, the
weight banks' 10 to 29 ps ahead (lane 0 5 ps behind), and the entry banks'
read clocks 10 to 19 ps behind. Every SRAM input met hold after the tree with
at least 20 ps.

The tree is built of LVT buffers from BUFx4f to BUFx16f with clock wires
priced on M5, and the tree builder's skew is bounded at 20 ps, which took the
skew from 22.9 to 15.9 ps and the hold cells after the tree from 859 to 814.
``scan_en`` is left free from the tree on, so that both modes are repaired
together. The 1,755 hold cells (814 after the tree, 941 at global routing)
drive 1,006 scan inputs, 181 data inputs, 52 SRAM inputs, 205 logic inputs and
390 further hold cells.

Figures by stage
----------------

Slack is in ps, setup at the slow corner and hold at the worst corner, with
placement estimates up to the tree, global-route estimates at global routing,
and extraction after. Cell area leaves out fill, decap cells and macros.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cell area (um2)
     - time, memory
   * - placement, ideal clock
     - +78.5
     - 0
     -
     -
     -
     - 3,728
     -
   * - tree and repair
     - +41.5
     - 0
     - +12.0
     -
     -
     - 3,895
     - 15 s, 874 MB
   * - global routing and repair
     - +36.7
     - 0
     - +12.1
     - 0 (10 edges over the 25% adjustment)
     -
     - 3,975
     - 10 s, 950 MB
   * - detailed routing and fill
     -
     -
     -
     -
     - 0
     - 3,975
     - 96 s, 1,079 MB
   * - extraction, the flow's own
     - +38.9
     - 0
     - +10.9
     -
     - 0
     - 3,975
     - 5 s, 747 MB
   * - sign-off
     - +59.6
     - 0
     - +10.7
     -
     - 0
     - 3,987
     - about 11 min

``make final-zsd_slice views-zsd_slice`` takes about four minutes from the
floorplan. The routed slice has 25,238 cells, 4.1% of them SLVT.

Sign-off
--------

The first whole run gave ``SIGNOFF FAIL`` with 25 checks passed, and failed
only on the mutants, one structure item and the missing record row. With both
misses in ``signoff/pending``, a second whole run with ``--record`` gave
``SIGNOFF OPEN`` with the same figures and wrote the slice's row of
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS, TT, FF
     - 59.6, 221.9, 291.1 ps
   * - hold slack, func and shift, SS, TT, FF
     - 30.8, 21.3, 10.7 ps
   * - clock skew, port skew, clock slew
     - 28.3 ps, 15.7 ps, 24.9 ps
   * - clock latency, SS
     - 209.4 ps
   * - router markers, DRC markers judged
     - 0, 0 (32,506 in the 12 rules that stock blocks break)
   * - power, of it SRAMs
     - 102.1 mW, 86.5 mW
   * - static drop
     - 0.25% (1.76 mV), against the slice's 0.75%
   * - utilization
     - 55.4%

``structure`` failed on ``cfg_wdata[15:1]``, which nothing reads until the
steal threshold of the ECO, and the configuration now lists them as allowed.
``mutants`` caught 23 of 30 (76.7%) until the bench caught 27 of 30 (90%) and
16 of 20 in control logic. A fourth whole run on the same DEF, on the GDS
written without time stamps and on the RTL of 9d00a31, whose new assertion
flags leave the netlist as it was, gave ``SIGNOFF PASS`` with 28 checks passed
and six not applicable (``build/so/slice_full4``). DRC runs on 40 of the die's 200 windows. A second
draw of 40 (``--only drc --seed 2``) passed too, and 120 windows are still
unchecked. The SRAMs are black boxes to DRC and LVS.

Closure re-flow
---------------

For the closure the slice was built again from its floorplan on commit
017901b (``make final-zsd_slice``, four threads), with two changes and the
RTL frozen at 9d00a31. The macros' track and clearance step moved from
``macro_snap.tcl`` into ``macros.tcl``, with the same result, and the scan
chains are stitched clock gate by clock gate within each half strip
(``runs/scan_hold_cells.rst``). The flow's final report, extracted, in ps:

.. list-table::
   :header-rows: 1

   * - 
     - before (f65502a)
     - after (017901b)
   * - setup, ``func``, slow corner
     - +38.9
     - +55.9
   * - hold, fast corner
     - +10.9
     - +13.1
   * - cells
     - 25,238
     - 23,799
   * - hold cells
     - 1,786
     - 515
   * - cell area
     - 3,975 um2
     - 3,860.7 um2

Its whole sign-off run (``build/signoff/zsd_slice``, started at commit
1fe8657) gave SIGNOFF PASS with 29 checks passed: setup +69.0 ps, hold
+13.1 ps, 65.7 mW, drop 0.23% on ``VDD`` and 0.24% on ``VSS``. The power no
longer adds 3 mW to each SRAM, which the specification's limits had counted
twice, and every SRAM draws at least 3 mW by its own Liberty power (3.16 to
6.25 mW).
