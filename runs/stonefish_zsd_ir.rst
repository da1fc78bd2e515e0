Static IR drop of the top by layer
==================================

The top feeds each slice from the bumps down a short stack: the bumps sit on
the M9 straps, M9 crosses the M8 straps, M8 crosses the M7 straps, and the M7
straps land on the slice's M6 supply pins, which run the slice's whole width
every 2.7 um. The specification gives the top 2.25% of the 3% drop, and we
aim for 10% margin under it, 14.2 mV at 0.7 V. This record splits the top's
drop at the slices into those parts, so the grid can be changed where the
drop builds up.

Method
------

``scripts/ir_layers.tcl`` reads a routed top, sets every layer's resistance,
loads every instance with a fixed power and solves both supplies from ideal
sources. The technology LEF gives no resistance, so the script sets these
sheet resistances (ohm per square) and cut resistances (ohm per cut):

.. list-table::
   :header-rows: 1

   * - layers
     - resistance
   * - M1, M2, M3, M4, M5, M6
     - 1.268, 0.832, 0.654, 0.487, 0.463, 0.38
   * - M7, M8, M9
     - 0.401 each
   * - V1 to V3, V4 and V5, V6 and V7, V8 and V9
     - 17.2, 11.8, 8.2, 6.3

Each slice draws 66.07 mW. The slice's latest recorded power
(``runs/signoff.csv``) is 65.71 mW, so every slice figure here is about 0.5%
high. The spine's 39,440 cells draw 30.60 mW
in total, each with its own power from the activity-based power table of
sign-off run ``top_ir_92913fb``. The sources are the 420 points a supply of the
sign-off's bump table (``signoff/stonefish_zsd_bumps.toml``), five on the M9
strap under each bump, each a 1 um square. With each bump as one 16 um source
instead (the flow's ``build/stonefish_zsd/bumps/*.vsrc``), the worst drop at
the slices is 12.88 mV on VDD and 10.53 mV on VSS, so the source model moves
VSS by 2.6 mV.

To find the share of a part, we cut its resistance to 1% and solve again. The
parts are the bumps, the M9 straps, the M8 straps, the vias between M7 and
M9 (V7 and V8), the M7 straps, and the slices' M6 pins with the vias onto
them (M6 and V6). For the bumps, we repeat every source ten times up the
strap to the next bump row, so M9 is fed every 3.5 um instead of every 35 um.
The parts interact, so the drop that one cut removes alone depends on what
else is ideal. We therefore solved all 64 combinations of the six parts and
give each part its average gain over every order in which the parts can be
made ideal (the Shapley value). These shares add up to the drop, less the
small rest that remains with all six ideal.

The routed top is that of run 3 in ``runs/stonefish_zsd_route.rst`` (commit
92913fb, M8 and M9 straps 1.6 um wide), read from its DEF. A second layout,
re-flowed from main after commit 476911d with 2.0 um straps, gives the
figures marked as such. One case is run as::

    LEF_FILES="$TECH_LEF $CELL_LEFS build/zsd_slice/views/zsd_slice.lef $RAM_LEFS" \
    DEF_FILE=top.def IR_SLICE_W=0.06607 IR_SPINE_POWER=instances.tsv \
    IR_SOURCE_POINTS=signoff/stonefish_zsd_bumps.toml IR_SCALE="M8 0.01" \
    IR_OUT=build/ir/m8 openroad -exit scripts/ir_layers.tcl

It writes each supply's pin voltages and ``summary.tsv`` with the worst drop
of each slice and of the spine's cells. It stops on a layer that the grid
lacks, an unparsed source or power line, an instance that the layout lacks,
or a voltage file without the four slices and the spine. We saw the first
three stop a run.

Two solvers
-----------

We ran every case in OpenROAD and in the place-and-route tool. Both read the
same layout and settings, and they agree on the spine's cells within 0.8 mV,
but not at the slices. OpenROAD reproduces sign-off's figures, and the
place-and-route tool gives far less drop at the slices:

.. list-table:: Baseline on the 1.6 um grid, slices at 66.07 mW
   :header-rows: 1

   * - 
     - VDD slices
     - VDD spine
     - VSS slices
     - VSS spine
   * - sign-off run ``top_full2`` scaled from 102.1 mW
     - 13.12 mV (u_slice_3)
     - 11.51 mV
     - 12.80 mV (u_slice_0)
     - 11.01 mV
   * - OpenROAD
     - 13.20 mV (u_slice_3)
     - 11.87 mV
     - 13.16 mV (u_slice_0)
     - 11.23 mV
   * - place-and-route tool
     - 9.14 mV (u_slice_2)
     - 11.82 mV
     - 5.92 mV (u_slice_1)
     - 10.43 mV

OpenROAD's own report of the baseline reads::

    Net              : VDD
    Total power      : 2.95e-01 W
    Worstcase IR drop: 1.32e-02 V
    Percentage drop  : 1.89 %
    Net              : VSS
    Worstcase IR drop: 1.32e-02 V
    Percentage drop  : 1.88 %

The scaled sign-off figures take each pin's drop of run ``top_full2`` (slices
at 102.1 mW) less that of run ``top_ir_92913fb`` (slices at 0 W, the same
layout), scale the rest to 66.07 mW and add the spine's part back.

The difference lies in how a slice's current enters the grid. OpenROAD ties
each slice to the middle and the ends of every rectangle of its pins. In its
wire currents, the current on the M6 pin straps of ``u_slice_0`` converges on
x = 101.06 um, the middle of each strap, and on the strap's two ends, and up to
1.5 mA flows in the 4.4 um of M6 between the middle and the nearest M7 via.
The place-and-route tool ties the slice to its pins at many points along
them, and no M6 piece of its pins carries more than 0.14 mA. The slice draws
its current all along its M6 straps, where its own M5 straps cross them, so
OpenROAD overstates the drop in the last few microns of M6, and with it the
drop at the slices. Sign-off's figures match OpenROAD's within 0.4 mV, so
they carry the same excess, which errs on the safe side.

Drop by part
------------

.. list-table:: Worst drop at the slices on the 1.6 um grid, OpenROAD, in mV
   :header-rows: 1

   * - 
     - VDD
     - VSS
   * - baseline
     - 13.20
     - 13.16
   * - bump rows every 17.5 um
     - 12.08
     - 10.73
   * - sources every 3.5 um
     - 11.92
     - 9.27
   * - M9 at 1%
     - 11.87
     - 8.76
   * - M8 at 1%
     - 9.42
     - 7.28
   * - V7 and V8 at 1%
     - 12.37
     - 12.30
   * - M7 at 1%
     - 10.61
     - 9.74
   * - V6 at 1%
     - 13.09
     - 13.10
   * - M6 at 1%
     - 3.03
     - 4.94
   * - M7 to M9 and V6 to V8 at 1%
     - 5.29
     - 1.49
   * - all six parts at 1%
     - 0.12
     - 0.09

.. list-table:: Shares of the worst drop at the slices on the 1.6 um grid
   :header-rows: 1

   * - part
     - VDD, OpenROAD
     - VSS, OpenROAD
     - VDD, place-and-route tool
     - VSS, place-and-route tool
   * - bump pitch
     - 0.43 mV (3%)
     - 1.40 mV (11%)
     - 0.18 mV (2%)
     - 0.56 mV (10%)
   * - M9 straps
     - 0.44 mV (3%)
     - 1.56 mV (12%)
     - 0.18 mV (2%)
     - 0.65 mV (11%)
   * - M8 straps
     - 2.21 mV (17%)
     - 3.09 mV (23%)
     - 2.39 mV (26%)
     - 1.70 mV (29%)
   * - V7 and V8
     - 0.52 mV (4%)
     - 0.52 mV (4%)
     - 0.30 mV (3%)
     - 0.26 mV (4%)
   * - M7 straps over the slices
     - 1.50 mV (11%)
     - 1.58 mV (12%)
     - 3.93 mV (43%)
     - 1.57 mV (27%)
   * - slices' M6 pins and V6
     - 7.98 mV (60%)
     - 4.92 mV (37%)
     - 2.07 mV (23%)
     - 1.11 mV (19%)
   * - total
     - 13.20 mV
     - 13.16 mV
     - 9.14 mV
     - 5.92 mV

In sign-off's model the slices' M6 pins dominate on both supplies. That part
is mostly the few microns of M6 between the middle of each pin strap and the
nearest M7 via. Only M7 straps of both supplies right over the middle and the
ends of each slice would shorten it, and such a change would answer the
solver's model rather than the slice's real current. With the current spread
along the pins, the M7 straps over the slices and the M8 straps carry most of
the drop on VDD, and M8 leads on VSS. The bump pitch and M9 together take 4
to 6% of the VDD drop and 21 to 23% of the VSS drop in either model.

The spine's worst cell is ``rebuffer7133`` at (10.15, 136.89) on VDD, at the
spine's west end, and ``rebuffer22535`` at (194.62, 136.62) on VSS. Half of
its drop (6.0 mV of 11.87 on VDD) stays with all six parts ideal, so it lies
in the spine's own rails and its M5 straps. With M1 to M5 and their vias at
1% the spine's worst drop falls to 4.14 mV on VDD and 6.01 mV on VSS.

Wider M8 and M9
---------------

Commit 476911d widens the M8 and M9 straps from 1.6 to 2.0 um. On the 1.6 um
layout we modelled it by scaling M8 and M9 to 0.8 of their sheet resistance,
and V7 and V8 to 0.8 and 0.64 for the larger cut arrays. The re-flowed layout
has the wider straps drawn. It has other cell names, so the activity table
does not fit it, and there both layouts were solved with the slices alone
(spine at 0 W). The spine's cells add 0.1 to 0.2 mV at the slices.

.. list-table:: Worst drop at the slices, OpenROAD, in mV
   :header-rows: 1

   * - 
     - VDD
     - VSS
   * - 1.6 um grid, spine loaded
     - 13.20
     - 13.16
   * - 1.6 um grid scaled to 2.0 um, straps only
     - 12.45
     - 11.78
   * - 1.6 um grid scaled to 2.0 um, straps and vias
     - 12.33
     - 11.65
   * - 1.6 um layout, slices alone
     - 13.03
     - 12.94
   * - 2.0 um layout, slices alone
     - 12.10
     - 11.21

Sign-off run ``top_ir_d64d5d9`` later solved the re-flowed layout with the
slices at 65.71 mW and the spine loaded, and gave 11.9 mV (1.71%) at
u_slice_3 on VDD and 10.2 mV (1.45%) at u_slice_0 on VSS. OpenROAD with the
same slice power and sources gives 12.02 mV and 11.15 mV with the slices
alone. VDD agrees, and VSS comes out 1 mV higher here. We did not find why.

On the re-flowed layout the shares barely move:

.. list-table:: Shares of the worst drop at the slices on the 2.0 um layout, slices alone
   :header-rows: 1

   * - part
     - VDD, OpenROAD
     - VSS, OpenROAD
     - VDD, place-and-route tool
     - VSS, place-and-route tool
   * - bump pitch
     - 0.33 mV (3%)
     - 1.04 mV (9%)
     - 0.12 mV (2%)
     - 0.41 mV (8%)
   * - M9 straps
     - 0.33 mV (3%)
     - 1.20 mV (11%)
     - 0.12 mV (2%)
     - 0.48 mV (10%)
   * - M8 straps
     - 1.77 mV (15%)
     - 2.53 mV (23%)
     - 1.86 mV (23%)
     - 1.40 mV (28%)
   * - V7 and V8
     - 0.43 mV (4%)
     - 0.50 mV (4%)
     - 0.26 mV (3%)
     - 0.20 mV (4%)
   * - M7 straps over the slices
     - 1.44 mV (12%)
     - 1.40 mV (12%)
     - 3.83 mV (47%)
     - 1.46 mV (29%)
   * - slices' M6 pins and V6
     - 7.68 mV (63%)
     - 4.46 mV (40%)
     - 1.81 mV (22%)
     - 1.01 mV (20%)
   * - total
     - 12.10 mV (u_slice_3)
     - 11.21 mV (u_slice_0)
     - 8.09 mV (u_slice_2)
     - 5.01 mV (u_slice_1)

Result
------

At the slices' corrected power the 1.6 um grid already keeps the top's drop
at 1.89% on VDD and 1.88% on VSS in OpenROAD, 16% under the 2.25% share. The
2.0 um straps take off about 0.9 mV on VDD and 1.7 mV on VSS. The slices' M6
pins dominate in sign-off's model (60% of VDD and 37% of VSS on the 1.6 um
grid), and the M7 and M8 straps over the slices in the model that spreads
the slices' current. The bump pitch and M9 matter least on VDD in both. If
the top's grid must give more margin, M8 and then M7 are the straps to widen
or add, and a closer bump pitch buys about 1 mV on VSS only.

Not checked
-----------

The technology LEF has no resistances, and we did not compare the values
above with an extraction. The 2.0 um straps were solved with
the slices alone, because the spine's activity table belongs to the older
layout. Neither solver models the bumps themselves, the package or the
slice's grid below its M6 pins, which the slice's own sign-off covers.
