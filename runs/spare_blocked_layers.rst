Spare group g07 of the low-power top: the blocked-layer refusal
===============================================================

``fixed_spares.tcl`` fixes the low-power top's 26 spare groups before
detailed placement and runs the placement check after each round. In every
build of the low-power top the check refused group ``g07`` twice for a
blocked layer (``Blocked_layers_failures``, ``DPL-0010``), at 0.108 um along
its row from where the grid built it and at 0.108 um along and one row pair
down, and the group stands 0.648 um along its row, at x 2.808 um. A lone
probe cell at the refused place had shown no such failure. This record names
the cause. Nothing in the layout changes: the group keeps its place and its
built extent of 2.592 x 0.540 um (``runs/stonefish_zsd_1250_lp_closure.rst``,
Spares).

The probe
---------

``make -f Makefile -f checks.mk spare-blocked-probe`` runs
``scripts/spare_blocked_probe.tcl`` seven times on the low-power top after
global placement (``3_3_place_gp.odb``, as ``fixed_spares.tcl`` left it),
each time with one change, and prints the group's failures of the same
placement check. The figures below are from that target on the low-power top
built through global placement from the sources of release 1.6, whose layout
inputs are release 1.5's (the log of ``3_3_place_gp`` shows the same two
refusals, FLW-0943, and the fixed place, FLW-0942). Group cells are placed
as built in every probe but the last two, which add a flop of their own.

The refused place puts the group's scan flop ``spare_g07_sdfhx1_1``
(``SDFHx1``, its ``CLK``, ``D``, ``SE`` and ``SI`` tied to the group's
``spare_g07_tie_low``) at x 2.268 to 3.618 um on the row at y 110.160 um.
Two vertical M3 stripes of the power grid's west edge lie over that outline:
VSS at x 2.376 to 2.538 um and VDD at x 2.628 to 2.790 um, both from about
y 94.3 to 128.5 um. The row's M1 and M2 rails lie over it as over every cell.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - probe
     - change at the refused place
     - blocked-layer failures
   * - ``as_refused``
     - none: the group moved back 0.540 um to the refused place
     - 1, ``spare_g07_sdfhx1_1``
   * - ``no_m3_power``
     - the two M3 stripes over the flop removed
     - 0
   * - ``no_other_power``
     - the power shapes over the flop on M1, M2, M4, M5 and M6 removed (4)
     - 1, ``spare_g07_sdfhx1_1``
   * - ``signal_pins_open``
     - the flop's four signal pins taken off their net
     - 0
   * - ``no_edge_cell``
     - the row's edge cell ``PHY_EDGE_ROW_400_Left_58`` (x 2.160 to 2.268 um)
       removed
     - 1, ``spare_g07_sdfhx1_1``
   * - ``lone_cell``
     - the group where it was fixed, and a new ``SDFHx1`` with open pins at
       the refused place
     - 0
   * - ``lone_cell_tied``
     - as ``lone_cell``, with the new flop's ``D`` on ``spare_g07_tie_low``
     - 1, the new flop

Cause
-----

The check refuses a cell whose outline lies under a special-net M3 shape when
one of its pins that reaches M2 is on a net. ``SDFHx1`` draws ``D``, ``SE``
and ``SI`` on M2 as well as M1; the group's other cells (``BUFx4``,
``XOR2xp5``, the ties, inverters and two-input gates) have pins on M1 only,
and none of them was refused. The spare's flop has its scan pins tied, so
at the refused place it is refused, while the lone probe cell of the earlier
build had no nets and passed: the probe differed from the spare in its nets,
not in its place. The die's edge cell beside the flop plays no part
(``no_edge_cell``), and neither do the power shapes of the other layers
(``no_other_power``).

``fixed_spares.tcl`` takes the check's word as intended: it moves a refused
group on by at least 0.5 um along its row, which brings the flop past the VDD
stripe's east edge at 2.790 um to x 2.808 um, the first site clear of both
stripes. No spare cell of either low-power level now stands under an M3
power shape with a tied M2 pin, since the check passes on the fixed groups.
``spare_fits`` could skip such places before the check is asked; that changes
no place at this top, and the script is left as it is.

``g10`` and ``g15`` moved 0.864 and 0.108 um along their rows because their
built places overlapped a tap cell, which ``spare_fits`` refuses before the
check runs; the check refused neither.
