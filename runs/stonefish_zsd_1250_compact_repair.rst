Compact top: the spine's reset repair as an ECO
===============================================

Release 1.7 laid the compact top (``stonefish_zsd_1250_compact``) out anew
from the repaired RTL, with slew repair aiming 10% under the limit. Flat timing
across both levels met on that layout, but the slice budget check of ``make
check-compact`` did not: 380 of 6,944 pin checks missed, the hold side of the
slice outputs by up to 14.3 ps and the weight and link inputs by up to 9.1 ps.

.. code-block:: text

   FAIL u_slice_0/out_weight[455] output min 14.3 ps against its budget of 0.0 ps, 14.3 ps over
   FAIL u_slice_0/out_weight[456] output min 14.2 ps against its budget of 0.0 ps, 14.2 ps over
   FAIL u_slice_2/out_weight[459] output min 14.0 ps against its budget of 0.0 ps, 14.0 ps over

Cause
-----

We built release 1.7's compact top again (commit fb17f4f, the same DEF as
``runs/layouts_1.7.txt``) and timed both missed pins flat at SS beside the
layout of this release. The slice clocks arrive about 4 ps apart in the two
layouts, but the spine registers at the far end of both paths clock
44 ps later in release 1.7's:

.. list-table::
   :header-rows: 1

   * - path, SS
     - spine register's clock, release 1.7
     - the same, release 1.8
     - slack in flat timing, 1.7 / 1.8
   * - ``u_weight_pipe.row_data[55]`` to ``u_slice_2/wgt_data[55]``, setup
     - 403.6 ps
     - 359.6 ps
     - 281.4 / 371.6 ps
   * - ``u_slice_0/out_weight[455]`` to ``u_egress.mac_weight[455]``, hold
     - 405.0 ps
     - 360.8 ps
     - 115.4 / 161.3 ps

A later launch at the spine moves the arrival at a slice input toward its
300 ps budget, and a later capture at the spine eats the hold side of a slice
output's budget, so both kinds of miss come from this one skew. Flat timing
still meets with room, because a budget splits each path between the levels
and the slice's side of these paths has slack to spare. At the clock tree
stage the new run had put the spine's registers 16 ps later (353.2 ps against
337.3 ps at SS in the stage's log), and the routed layout added the rest; it also carries 11% more wire (797,580 um
against 717,757 um). The top's tree repair holds the slice input budgets but
not this skew, so a new run of the flow can land either way: the unrepaired
RTL laid out with the 10% slew margin, which an out-of-date source copy gave
us on the way, missed one check (``u_slice_0/scan_out[3]`` by 26.4 ps).

Fix
---

Release 1.6's compact top met every budget, so we took the repair the way the
1.125 GHz ECO top and the metal top take it. The compact top's flow now lays
out the synthesis of the metal revision's RTL without the spine patches
(``stonefish_zsd_1250_compact_start``) with release 1.6's settings, which
rebuilds that top byte for byte (DEF ``7ddf4efe``, GDS ``80e3bfea``, as in
``runs/layouts_compact.txt``). The repair then runs on its routed database
with the scripts of the other two tops (``tools/repair.mk``,
``flow/stonefish_zsd/spine_*.tcl``), and the finish stage writes the final
layout from the repaired database.

.. code-block:: text

   repair: 51 nets of the start database rewired by the patch
   repair: 0 routing faults in the routes of the change, 0 in the whole layout
   repair: 18 cells added, 19 removed, 0 resized, 0 moved, 50 nets routed again
   repair: after the repair, slow corner: worst setup slack 33.0 ps, worst hold slack 35.7 ps
   repair: after the repair, fast corner: worst setup slack 166.4 ps, worst hold slack 11.0 ps

The 18 new cells are the repair's 16 and two hold buffers. Of the 19 removed,
18 are the cells whose function the new ones take, and one is the hold buffer
on the scan input of ``u_ahb_regs.issue_recent[0]``, a flop that the repair
removes. The routed netlist is proved equal to the repaired RTL (``make
repair-stonefish_zsd_1250_compact``), and the sign-off
configuration holds the start's placement, pins, pin order and outline with
the 19 cells listed.

The first check of the repaired top failed in the spare check, with 364
faults such as ``spare_g23_oai22xp5_1 is not dont_touch``. The repair holds
every start cell ``dont_touch`` while it repairs the new nets and then cleared
the flag of every cell and held net, which also cleared that of the spare
groups and the tie nets. The scripts now give back the start's flags after
each round. The layouts of all three repaired tops stay byte for byte as
before. The metal top had lost the same flags in release 1.7, where its own
checks do not run the spare check; run on it by hand (``make -f Makefile -f
checks.mk CHECK_LAYOUTS=1250_metal check-spares``), it now reports only the
revision's own use of spares (the slice's three ``spare_config`` cells, the
spine's OR2 and tie net).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6 (no repair)
     - release 1.7 (new run)
     - release 1.8 (repair as ECO)
   * - slice budget checks missed, of 6,944
     - 0
     - 380
     - 0
   * - least budget margin
     - 22.2 ps
     - -14.3 ps
     - 22.2 ps (``u_slice_2/out_value[34]``, output hold side)
   * - flat timing, setup at SS / hold at FF
     - +34.3 / +13.9 ps
     - +5.2 / +7.0 ps
     - +34.3 / +12.8 ps
   * - sign-off setup / hold
     - +31.7 / +10.0 ps
     - +15.3 / +11.5 ps
     - +32.2 / +10.0 ps
   * - wire length
     - 717,757 um
     - 797,580 um
     - 717,793 um
   * - power
     - 325.1 mW
     - 326.6 mW
     - 325.1 mW

The release 1.6 and 1.7 columns come from ``runs/own_checks_compact.txt`` of
those releases and from ``runs/signoff.csv``. The release 1.8 column is the
release run's (``runs/release_1.8.rst``).

Not run for this change: the bench under both simulators
(``check-bench-simulators``), since no RTL or bench changed.
