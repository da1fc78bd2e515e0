Low-power top: closure
======================

The low-power top was built once on the compact top's floorplan, bump table
and constraints, with the low-power slice of build 3
(``runs/zsd_slice_1250_lp_closure.rst``), and signed off whole, first without
and then with ``--record`` on the same layout (6 threads). The first run
failed only ``levels``, because the slice's own report still lacked its run
record, and ``record``. The second, after the slice's recorded run, gave
SIGNOFF PASS with 30 checks. ``make check-lp`` then passed all 8 of its checks
on the same layouts (``runs/own_checks_lp.txt``). The SRAMs have typical views
only, so every figure through them is an estimate. Slack is in ps, setup at
SS and hold at FF, in every mode.

.. list-table::
   :header-rows: 1

   * - figure
     - low-power slice
     - low-power top
     - compact (release 1.4), slice / top
   * - die
     - 183.6 x 91.26 um, 16,755 um2 (goal 16,800)
     - 381.456 x 223.02 um, 85,072 um2 (goal 85,300)
     - the same
   * - setup slack
     - +46.6
     - +26.4
     - +61.7 / +31.7
   * - hold slack
     - +10.4
     - +12.8
     - +15.2 / +10.0
   * - static drop, VDD / VSS
     - 0.15% / 0.16% (share 0.75%)
     - 1.72% / 1.46% (share 2.25%)
     - 0.23% / 0.23%, 2.12% / 1.80%
   * - power, typical corner, workload run
     - 59.3 mW (goal 63.5)
     - 269.2 mW (goal 290)
     - 73.1 / 325.1 mW
   * - placed cells, SLVT share
     - 25,115, 4.2%
     - 30,865, 5.4%
     - 24,852, 5.9% / 31,190, 11.7%
   * - clock skew, port skew
     - 29.7, 15.4 ps
     - 17.1, 8.8 ps
     -
   * - mutants, all / control
     - 28 of 30, 17 of 20
     - 27 of 30, 20 of 20
     - 28 of 30, 17 of 20 / 28 of 30, 20 of 20
   * - coverage, lines and branches
     - 100%
     - 100%
     - 100%

The slice's drop adds to the top's at the same point, 1.88% on ``VDD`` and
1.62% on ``VSS`` in all, inside the specification's 3%. Both fell with the
power. The ``[frozen]`` check passed at both levels against the compact
layouts (``ports``, ``pins``, ``pin_order`` and ``outline``).

Flat timing and budgets
-----------------------

Timed flat with both levels' routed netlists and extracted parasitics, the
worst setup slack at SS is +9.3 ps (``act_data`` into
``u_ingress.beat_data[115]``, a spine path) and the worst hold at FF +13.0 ps.
All 6,944 slice budget checks of the four instances are met. The least margin
is 10.9 ps, ``in_data[85]`` of ``u_slice_0`` arriving 289.1 ps after the
clock against its 300 ps (the compact's least was 22.2 ps). On the output
side the spine needs at most 174.7 ps after a slice pin of its 220 ps, the
scan inputs arrive within 355.3 ps of their 500 ps, and the spine's segment
heads have 14.5 ps to spare after a ``scan_out`` pin without the slice's 40 ps
hold, so the slice's constraints keep the compact's values.

Spares
------

``fixed_spares.tcl`` fixed the top's 26 groups before detailed placement.
The placement check refused group ``g07`` twice at the die's west edge
(``Blocked_layers_failures`` for its flop beside the edge cell, at 0.108 um
along its row and at 0.108 um along and one row pair down), and it stands
0.648 um along its row from where the grid put it. ``g10`` and ``g15`` moved
0.864 and 0.108 um off tap cells. Every group keeps its built extent of
2.592 x 0.540 um to the routed layout, at both levels, and the spare check of
``make check-lp`` passes at both.
Release 1.6 found the cause of the refusals: the group's scan flop has tied
pins on M2, and at the refused places two power stripes of M3 lie over it
(``runs/spare_blocked_layers.rst``).

Survivors
---------

Sign-off's mutants at the top left three survivors. ``u_input.rows_after[4]``
stuck at 1 is the compact top's, and cannot be seen (see the design review's
mutant table). A compaction step's distance bit inverted on the select of
``step_distance`` (``zsd_compact.sv`` line 36, survivor 4) was new to this
draw; release 1.6 shows that the bit is never read again and proves the
mutant equal to the crossbar (the design review's mutant section). The probe
of release 1.5, which inverted bit 2 after the second step and failed every
bench run but ``latency``, was another mutant: the third step reads that bit.
The third, ``ce_in`` of lane 4's weight
bank in slice 2 stuck at 1, reads the bank in every cycle. The lane takes the
row only when it issues, so nothing at the ports changes, and the gate, whose
enable stays the port's, keeps the clock as it was. ``make check-lp-gates``
catches it: on a copy of the low-power RTL with every weight bank's ``ce_in``
tied to 1 the workload run gave 6,144 missed accesses over 32 gates
(``u_slice_0.g_lane[4]``: enable high in 100% of 3,494 cycles, 3,300 edges,
194 missed). Sign-off's bench cannot carry that check (the design review's
mutant section), so sign-off keeps counting it.
