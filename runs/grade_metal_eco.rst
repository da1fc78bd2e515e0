Metal revision of the 1.25 GHz grade
====================================

The revision makes two changes that software sees, as the Stonefish-ZSD
architecture gives them in its section "Spare cells and a metal-only ECO":
``STEAL_THRESHOLD`` resets to 8 in place of 0, and the ``ID`` register reads
``0x5A5D0208``. We
made both in metal only, on the routed databases of the grade's base with
spares, with ``make metal-zsd_slice_1250`` and ``make metal-stonefish_zsd_1250``
(``tools/metal.mk``). The levels are ``zsd_slice_1250_metal`` and
``stonefish_zsd_1250_metal``, and their sign-off configurations are
``signoff/zsd_slice_1250_metal.toml`` and ``signoff/stonefish_zsd_1250_metal.toml``.

Each level's ``metal.tcl`` reads the base's ``6_final.odb``, finds the logic
and the spares by query, rewires them and routes the touched nets again
(``global_route -start_incremental``, the rewiring, ``odb::dbWire_destroy`` on
every net that gained or lost a pin, ``global_route -end_incremental`` and
``detailed_route``). It then checks that every cell keeps its master, place and
orientation, and the stock flow's finish stage (extraction, final report, GDS
merge) runs as the variant ``metal`` with the base's fill as it is. A spare is
taken as unused while all its inputs sit on a tie-low net and its output has no
load, and the nearest unused spare of the right type to the gate that it
changes is taken. The reference for the equivalence check is the patched RTL
synthesized again with each level's own script and settings.

Slice: bit 3 of ``STEAL_THRESHOLD``
-----------------------------------

Synthesis keeps each register's polarity and the scan swap keeps ``D``, so
``u_config.steal_threshold[3]`` stores the bit itself and reset must drive its
``D`` to 1. Its next value comes from one ``AO32x1`` (``_35619_``) through three
hold buffers::

  D = (reset | write) & cfg_wdata[3] & ~reset  |  q & ~(reset | write)

The first trial, on a scratch copy of release 1.2's grade slice with test
spares, put a spare ``OR2x2`` of the gate's output and the reset ahead of the
hold buffers. It missed setup by 50 ps at the slow corner, from
``cfg_addr[5]`` through the address decode, which reaches ``A1`` at 774 ps and
then passes the gate, the new OR and the three hold buffers::

  _35619_/Y (AO32x1_ASAP7_75t_R)            847.5
  spare_test_1_6_OR2x2/Y (OR2x2_ASAP7_75t_R) 914.1
  u_config.steal_threshold[3]$_DFFE_PP_/D  1014.5   required 964.5   slack -50.0

The decode is the slice's tightest configuration path, so the new gate has to
stay off it and go on the reset side. The released reset (``A3``) is tied high
by the group's ``TIEHIx1``, and the write data pin (``A2``) takes a spare
``OR2x2`` of the data and the reset, which a spare ``INVx2`` makes from the
released reset. ``A1`` is high in reset, so the gate then gives 1 in reset and
the old value otherwise. Every path to ``D`` still passes the hold buffers, and
only the write data and the reset pass the new gates. On the revised slice
(``report_checks -through`` on its ``6_final.odb`` and ``6_final.spef``, func
mode, slow corner) the worst path through the OR has 162.7 ps of slack, and
the decode's path into the same gate 30.6 ps.

.. list-table::
   :header-rows: 1

   * - cell or pin
     - before
     - after
   * - ``spare_config_invx2_2`` (``INVx2``, 1.9 um from the gate)
     - inputs on ``spare_config_tie_low``, output open
     - ``net2348`` (released reset) to ``metal_threshold_reset``
   * - ``spare_config_tiehix1_1`` (0.6 um)
     - output open
     - drives ``metal_threshold_high``
   * - ``spare_config_or2x2_1`` (0.4 um)
     - inputs on ``spare_config_tie_low``, output open
     - ``net4214`` (``cfg_wdata[3]``) or ``metal_threshold_reset``, to
       ``metal_threshold_data``
   * - ``_35619_/A3``
     - ``net2348``
     - ``metal_threshold_high``
   * - ``_35619_/A2``
     - ``net4214``
     - ``metal_threshold_data``

That is three spares, eight pins and six nets routed again (``net2348``,
``net4214``, ``spare_config_tie_low`` and the three new nets). The spares of
the named ``config`` group beside ``u_config`` served, and the ECO stage took
7 s.

Top: version 2 in ``ID``
------------------------

``ID`` changes in bits 8 (1 to 0) and 9 (0 to 1). The base netlist has an
``ID`` select net. The script finds it as the one input of the gate behind
``hrdata[8]`` that feeds the gates of exactly the bits of 31:8 that version 1
sets (8, 16, 18, 19, 20, 22, 25, 27, 28 and 30). In the base it is ``_12921_``,
an ``AND3`` of the read phase and the decoded address 0. Bit 8's gate is an
``AO221x1`` (``_23654_``) whose ``C`` input is that select, so ``C`` moves to
the nearest group's tie-low net. Bit 9 gets a spare ``OR2x2`` of its gate's
output and the select, between the gate and the port buffer ``output722``.

.. list-table::
   :header-rows: 1

   * - cell or pin
     - before
     - after
   * - ``_23654_/C`` (``AO221x1``, ``hrdata[8]``)
     - ``_12921_``
     - ``spare_g25_tie_low`` (its tie cell 7.1 um away)
   * - ``spare_ahb_regs_or2x2_1`` (6.6 um from ``hrdata[9]``'s gate)
     - inputs on ``spare_ahb_regs_tie_low``, output open
     - ``net722`` or ``_12921_``, to ``metal_hrdata_9``
   * - ``output722/A``
     - ``net722``
     - ``metal_hrdata_9``

That is one spare and one tie net, five pins and five nets routed again
(``_12921_``, ``net722``, both tie nets and ``metal_hrdata_9``). The top is
finished with the revised slice's views and its GDS merged in all four
places.

Timing
------

Both levels were timed at 800 ps with extracted parasitics. The flow's
report (``final_report.txt``, worst slack of each mode at each corner on the
finish stage's extraction) moved by less than 1 ps at the slice and not at all
at the top:

.. list-table::
   :header-rows: 1

   * - level, mode, corner
     - setup before (ps)
     - setup after (ps)
     - hold before (ps)
     - hold after (ps)
   * - slice, func, slow
     - 29.17
     - 28.37
     - 34.03
     - 34.03
   * - slice, func, fast
     - 158.61
     - 158.58
     - 12.73
     - 12.70
   * - slice, shift, slow
     - 7529.17
     - 7528.37
     - 34.03
     - 34.03
   * - slice, shift, fast
     - 7749.90
     - 7749.52
     - 15.13
     - 15.13
   * - top, func, slow
     - 20.71
     - 20.71
     - 15.85
     - 15.85
   * - top, func, fast
     - 165.92
     - 165.92
     - 2.11
     - 2.11
   * - top, shift, slow
     - 3605.98
     - 3605.98
     - 15.85
     - 15.85
   * - top, shift, fast
     - 3799.49
     - 3799.49
     - 2.11
     - 2.11

The slice's worst setup path is the same before and after, from ``cfg_valid``
through the address decode to ``u_config.steal_threshold[5]``. It lost 0.8 ps
in the decode's ``AND2`` (``_35610_``), whose net ``_20427_`` the revision does
not touch, so we read it as coupling to the rerouted ``net2348`` nearby.
Sign-off's own timing (``signoff run ... --only slack`` on the base,
``--only timing`` on the revision) gives:

.. list-table::
   :header-rows: 1

   * - level, mode, corner
     - setup before (ps)
     - setup after (ps)
     - hold before (ps)
     - hold after (ps)
   * - slice, func, SS
     - 34.0
     - 35.1
     - 33.3
     - 33.3
   * - slice, func, FF
     - 165.7
     - 165.6
     - 14.3
     - 14.3
   * - slice, shift, SS
     - 7534.0
     - 7535.1
     - 33.3
     - 33.3
   * - slice, shift, FF
     - 7760.8
     - 7760.5
     - 14.3
     - 14.3
   * - top, func, SS
     - 9.6
     - 9.6
     - 15.0
     - 15.0
   * - top, func, FF
     - 163.5
     - 163.5
     - 2.9
     - 2.9
   * - top, shift, SS
     - 4110.3
     - 4110.3
     - 15.0
     - 15.0
   * - top, shift, FF
     - 4503.5
     - 4503.5
     - 2.9
     - 2.9

The changed ports of the top, from ``report_checks -to`` on each level's
``6_final.odb`` and ``6_final.spef`` in func mode:

.. list-table::
   :header-rows: 1

   * - port
     - setup before (ps)
     - setup after (ps)
     - hold before (ps)
     - hold after (ps)
   * - ``hrdata[8]``
     - 535.7
     - 535.6
     - 81.0
     - 81.0
   * - ``hrdata[9]``
     - 544.0
     - 494.1
     - 72.1
     - 94.0

Flat timing across the top and the four revised slices, and the slice port
budgets, come from ``make check-1250-metal``, which runs scan, flat timing and
the budgets on the revised layouts (``build/checks_1250_metal``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - across a slice edge, setup and hold (ps)
   * - func, SS
     - 32.1
     - 11.0
     - 70.2, 88.1
   * - func, FF
     - 160.4
     - 7.4
     - 415.2, 37.7
   * - shift, SS
     - 3605.9
     - 11.0
     - 4388.1, 88.1
   * - shift, FF
     - 3799.5
     - 7.4
     - 4671.3, 37.7

Flat timing passes in both modes at both corners, and the scan shift passes
on all 8 slice chains and 40 top chains. The worst path into the revised
threshold flops, from ``u_core_status.cfg_addr[3]`` to
``u_slice_0/u_config.steal_threshold[5]``, has 71.4 ps (72.2 on the base). The
base's own run (``make check-1250``, ``build/checks_1250``) read 24.2 and
8.0 ps at func SS. The spine's port paths move because the clock's mean
arrival, from which the port delays count, comes out 3 ps later with the
revised slice's netlist and parasitics (349.0 against 346.0 ps). The revised
top with the base slice's netlist and parasitics gives the base's 24.2 and
8.0 ps again.

The slice budgets fail on one pin, ``u_slice_2/in_data[68]``, 10.5 ps over
its 300 ps budget::

  FAIL u_slice_2/in_data[68] input max 310.5 ps against its budget of 300.0 ps, 10.5 ps over
  budget result: 6944 checks on 879 slice ports in 4 instances, 1 failed

The base fails on the same pin by 11.5 ps, and on ``u_slice_0/in_data[68]``
by 0.6 ps. The path runs from the spine's ingress to the slice pin and meets
no net that the revision touches, so the miss is the base's, and the revision
leaves it to the base.

Sign-off
--------

Each group of the slice's configuration passes under ``--only``, each run in
a folder of its own under ``build/so_metal``:

.. list-table::
   :header-rows: 1

   * - group
     - slice
     - top
   * - ``lock,design,bench,mutants``
     - pass (mutants 5 survivors, as CI prints)
     - ``lock,design,bench`` pass, mutants not run
   * - ``logic``: size, structure, crossings, equiv, frozen, rtl
     - 6 of 6 pass
     - 6 of 6 pass
   * - ``timing``: slack, electrical, parasitics, corners, clocks, sdc,
       constrained, exceptions
     - 8 of 8 pass
     - 8 of 8 pass
   * - ``layout``: placement, grid, macros, routing, power, ir
     - 6 of 6 pass, antenna not applicable
     - 4 pass, power and ir cannot run
   * - ``decks``: drc, lvs
     - 2 of 2 pass
     - lvs passes, drc not run
   * - ``--early`` on the base's placed slice
     - pass, 5 checks
     -

``frozen`` holds ``base_layers``, ``clock_tree``, ``pins``, ``pin_order`` and
``outline`` against the base's ``final.def`` at both levels, with nothing
under ``except``. The revised slice's abstract is the base's byte for byte.
The top's ``power`` and ``ir`` read the revised slice's whole run
(``build/signoff/zsd_slice_1250_metal/report.json``), which only a whole run
writes (``make signoff-1250-metal``).

Masks
-----

``scripts/mask_layers.py`` compares the base's and the revision's GDS layer by
layer over the flattened top cell (``build/LEVEL_metal/masks.txt``, written
by ``make metal-LEVEL``). Both levels need the same ten masks, V1 and M2 to
M6. V0 and M1, the cells' own layers, are unchanged, and so are M7 and above
at the top::

  V1 (21/0) changed: 31 polygons, 0.010 um2
  M2 (20/0,251) changed: 40 polygons, 0.268 um2
  ...
  M6 (60/0,251) changed: 4 polygons, 0.944 um2
  masks to order: 10 (V1 M2 V2 M3 V3 M4 V4 M5 V5 M6)

The top's list holds the four revised slices too, and reads the same ten
masks. Only the nets that the revision touched differ in the DEFs (six in the
slice, five in the spine). In the slice, M5 and M6 come from the released
reset ``net2348``, a net of 14 loads that gained and lost a pin and so was
routed again whole. The spine's own nets reach M5 (``metal_hrdata_9``) and
no higher. A trial that held the touched nets' global routes to M2 to M4
left ``net2348`` on M5 and M6 after detailed routing, so the count stayed at
ten.

The script stops on a file that it cannot read, which
``make check-1250-metal-cases`` shows with ``tests/cases/masks_unreadable.gds``::

  mask layers: cannot read tests/cases/masks_unreadable.gds: Stream has unknown format: ...
  case masks_unreadable: the check failed, as it must

What failed or went unchecked
-----------------------------

- The first slice design failed setup by 50 ps, as above. It ran on a
  scratch copy of release 1.2's grade slice with a test group of spares,
  before the base with spares was routed.
- Without the metal bench patch, the bench failed on the revised RTL, as it
  must: ``FAIL cycle 2759 at 2207370: register 00000000 reads 5a5d0208,
  expected 5a5d0108`` in run ``core_reset``. With the patch, CI's step
  ``function-1250-metal`` passes (lock, design, bench and mutants, 186 s).
- The first mask list flattened the top's layers in one piece and had not
  finished after ten minutes. It now works in 50 um tiles on four threads and
  lists the top in 2 min 21 s and the slice in 24 s, with the slice's result
  unchanged.
- The slice budgets miss on ``u_slice_2/in_data[68]`` is the base's and is
  open.
- Not run here: the top's mutants and its DRC,
  ``coverage`` and ``gatesim`` at both levels, and the whole runs, which
  ``make signoff-1250-metal`` makes. The top's ``power`` and ``ir`` wait on
  the slice's whole run. ``check-1250-metal`` runs scan, flat timing and the
  budgets, and leaves the timed scan, reset and target checks to
  ``check-1250``, since the revision changes no chain, clock or target.
- All timing through the SRAMs rests on their typical-only views and is an
  estimate.
