Grade top: spine rails collected on M3
======================================

Cause
-----

The first global route of the 1.25 GHz top left 371 tracks over the adjusted
capacity in release 1.2, all horizontal and all in the spine band between
x = 165 and 225 um (``runs/stonefish_zsd_1250_closure.rst``, "Global route
overflow"). Of the 270 gcells (0.57 um wide) that its congestion report
names, 206 hold a pair of the spine's M5 straps and 52 more lie beside one.
The top's grid joins the M2 rails to the M5 straps at
every crossing, which is 4,834 via stacks on each supply, one every 0.54 um up
each strap. Each stack has an M4 pad (``VIA34_1_2_58_52``), and the router
counts every pad as a blocked M4 track in its gcell. Over the slices only M7 is
left, so the 1,000 or more nets that cross the spine between the west and
east slices must pass these columns on M2, M4 and M6.

We checked this on release 1.2's own ``4_cts.odb`` before changing the grid.
With the stacks of the band's M5 straps deleted from the database and the
placement left as it was, one global route went from 380 tracks (the same
route with the stacks kept) to 4. Deleting them in only some of the band's
columns left 8 to 255 tracks, depending on which columns kept theirs
(``build/trial``). Taking the stacks out of whole columns costs drop, however.
The M1 and M2 rails are 18 nm wide, and by a hand estimate a rail fed from
stacks 27 um apart drops about 5 mV more at its middle.

Change
------

``flow/stonefish_zsd_1250/pdn.tcl`` is the top's grid with the spine's M5
straps replaced by M3 straps of the same pitch (5.4 um, 0.162 um wide, a
VDD and VSS pair). The rails join the M3 straps with one V2 array at each
crossing, which takes no horizontal track. Current then goes up from M3 to M6 only where an M3
strap crosses an M6 strap of its own net. That is 532 stacks on each supply in
place of 4,834, with one row of cuts, so each M4 pad is 46 nm tall. M6 and
everything above it is unchanged, as are the slices' grid, the pins and the
bumps. The 1.125 GHz top keeps its own grid.

The router's resources after the change, from ``5_1_grt.log``::

  M3         Vertical       850120        631697          25.69%
  M4         Horizontal     695465        518566          25.44%
  M5         Vertical       673369        499397          25.84%

against 653,398, 506,612 and 467,092 usable tracks in release 1.2.

Runs
----

``make final-stonefish_zsd_1250 NUM_CORES=4`` rebuilt the top from its
floorplan with the synthesized netlist and grade slice views of release 1.2
(``build/stonefish_zsd_1250``, 7 minutes). A second build after a change to
the script's comments alone gave the same GDS and database byte for byte.
Sign-off ran on that layout in partial runs: ``--only power,ir``
(``build/so_grid``), ``--only slack,electrical`` (``build/so_grid_timing``),
``--only grid,routing,antenna,macros`` (``build/so_grid_layout``) and
``--only drc`` (``build/so_grid_drc``). ``make check-1250 NUM_CORES=4`` then ran the
project's own checks on it. Release 1.2's figures are those of its clean
build and sign-off (``runs/stonefish_zsd_1250_signoff.txt``).

The first global route now reads::

  [INFO GRT-9010] 25 gcell edges exceed the adjusted capacity by 25 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (209.8, 106.0) (212.0, 108.3) um: 106% of what detailed routing can fill; 0.1% of the die is above 100%.

and sign-off's drop::

  drop/VDD  1.9677 % (at most 2.25), 13.8 mV at rebuffer27022 (5.832, 136.89)
  drop/VSS  1.7604 % (at most 2.25), 12.3 mV at rebuffer22602 (189.216, 136.62)

.. list-table:: Release 1.2 and the M3 grid
   :header-rows: 1

   * - figure
     - release 1.2
     - M3 grid
   * - first global route, over capacity
     - 371 tracks on 370 edges
     - 25 tracks on 25 edges
   * - after the repairs at global route
     - 468 tracks
     - 123 tracks
   * - detailed route faults
     - 0
     - 0
   * - drop, top (VDD, VSS)
     - 1.89%, 1.68%
     - 1.97%, 1.76%
   * - drop with the slice's own 0.24% and 0.23%, against 3%
     - 2.13%, 1.91%
     - 2.21%, 1.99%
   * - setup, func SS
     - +10.6 ps, ``wgt_valid`` to ``u_weight_pipe.row_data[16]``
     - +12.9 ps, ``act_data[375]`` to ``u_ingress.beat_data[375]``
   * - hold, func FF
     - +13.8 ps, ``hsel`` to ``u_ahb_regs.phase_valid``
     - +13.6 ps, ``hwdata[8]`` to ``u_ahb_regs.command_data[8]``
   * - flat setup at SS, flat hold at FF (func)
     - +25.4 ps, +14.4 ps
     - +28.8 ps, +14.0 ps
   * - slice budgets
     - 0 of 6,944 missed, least margin 0.6 ps
     - 0 of 6,944 missed, least margin 2.5 ps (hold of ``u_slice_0/scan_out[3]``)
   * - power (TT, workload)
     - 324.7 mW
     - 324.3 mW

The 25 tracks that remain lie in small groups at x = 141 to 147, 168 to 172,
192, 211 and 268 um. None of these gcells holds an M3 strap, so what is left
is the crowding of the crossing nets themselves, not the grid.

The drop rose by 0.53 mV on VDD and 0.58 mV on VSS. The worst VDD point moved from
``u_slice_3`` to the west end of the spine's top row, and the worst VSS point
is still in the crossing band at x = 189 um. The top keeps 0.28% (VDD) and
0.49% (VSS) of its 2.25% share. Before the flow run we also solved release 1.2's routed layout
with the new grid put in its place, using ``scripts/ir_layers.tcl`` in
OpenROAD with sign-off's instance powers and source points. The spine's
worst drop went from 13.28 to 13.98 mV on VDD and from 12.75 to 13.39 mV on
VSS, and the slices did not change, which is within 0.2 mV of sign-off's rise.

Sign-off's grid, routing and macros checks passed (0 opens, 0 shorts, 0 rule
violations in 34,570 nets), and antenna was not applicable. Slack passed 45
of 45 items and electrical 13 of 13, every port with its buffer.
``make check-1250`` passed all six checks, so the pins, the stitch of all 40
chains (829 or 830 flops on the clk chains) and the check scripts still work.

Sign-off's DRC passed, with the deck run on 205 of the die's 1,025 windows as
usual. Its markers in rules that stock blocks also break, which it does not
judge, now fall in 17 rules in place of 16. The new one is V3.M4.AUX.2 (V3 as
wide as its M4 across the wire), with 2,082 markers, all at the V3 cuts of the
new M3 to M6 stacks. V2.M3.AUX.2 rose from 18,215 to 40,284 markers with the
V2 arrays on the M3 straps, and V4.M5.AUX.2 fell from 42,944 to 29,280. These
are the same kind of marker that pdngen's via arrays leave on V2, V4 and V5 in
release 1.2.

Open
----

* The overflow is not gone. It is 25 tracks at the first global route, and
  the ``route_overflow_1250`` row of ``signoff/pending`` must carry that
  figure.
* DRC ran on a sample of windows only, and the new V3.M4.AUX.2 markers are
  not judged by sign-off.
* No whole sign-off was run. LVS, equivalence, the testbench, coverage,
  mutants and the other checks that the grid does not touch were not run on
  this layout.
