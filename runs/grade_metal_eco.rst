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
     - ``spare_g25_tie_low`` (its tie cell 8.7 um away)
   * - ``spare_ahb_regs_or2x2_1`` (7.9 um from ``hrdata[9]``'s gate)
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
finish stage's extraction) moved by less than 1 ps at the slice and by at most
0.02 ps at the top. The top's figures are those of the final base, built
again with the M3 grid and the routed repair of
``runs/stonefish_zsd_1250_closure.rst`` after the revision's first runs, on
which the revision was made once more with the same spares and nets:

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
     - 12.86
     - 12.86
     - 35.99
     - 35.99
   * - top, func, fast
     - 155.92
     - 155.92
     - 12.58
     - 12.58
   * - top, shift, slow
     - 3594.59
     - 3594.57
     - 35.99
     - 35.99
   * - top, shift, fast
     - 3793.70
     - 3793.69
     - 12.58
     - 12.58

The slice's worst setup path is the same before and after, from ``cfg_valid``
through the address decode to ``u_config.steal_threshold[5]``. It lost 0.8 ps
in the decode's ``AND2`` (``_35610_``), whose net ``_20427_`` the revision does
not touch, so we read it as coupling to the rerouted ``net2348`` nearby.
Sign-off's own timing, from the whole runs of the release run at e3a5f91
(``runs/*_1250*_signoff.txt``), gives:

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
     - 4.0
     - 4.0
     - 33.3
     - 33.3
   * - top, func, FF
     - 155.1
     - 155.1
     - 14.1
     - 14.1
   * - top, shift, SS
     - 3620.0
     - 3620.0
     - 33.3
     - 33.3
   * - top, shift, FF
     - 3805.8
     - 3805.8
     - 14.1
     - 14.1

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
     - 11.7
     - 34.0
     - 57.4, 96.8
   * - func, FF
     - 148.5
     - 14.7
     - 414.3, 43.0
   * - shift, SS
     - 3594.6
     - 34.0
     - 4357.3, 96.8
   * - shift, FF
     - 3793.7
     - 14.7
     - 4651.8, 38.5

Flat timing passes in both modes at both corners, and the scan shift passes
on all 8 slice chains and 40 top chains. Every slice budget is met on the
final base and on the revision, 6,944 checks each::

  budget result: 6944 checks on 879 slice ports in 4 instances, 0 failed

On the first base top the budgets had failed on ``u_slice_2/in_data[68]``
(11.5 ps) and ``u_slice_0/in_data[68]`` (0.6 ps), on a path that meets no net
of the revision. The final base places those deal-buffer registers near their
pins (``runs/stonefish_zsd_1250_closure.rst``).

Sign-off
--------

In the release run (``make signoff-1250`` in a clean checkout of e3a5f91) both
revised levels gave SIGNOFF PASS with the release bars, the slice with 30
checks passed and the top with 31 (``runs/zsd_slice_1250_metal_signoff.txt``,
``runs/stonefish_zsd_1250_metal_signoff.txt``). ``frozen`` holds
``base_layers``, ``clock_tree``, ``pins``, ``pin_order`` and ``outline``
against the base's ``final.def`` at both levels, with nothing under
``except``, and reports 0 changes for each. ``equiv`` proves each revised
netlist against the patched RTL synthesized again. The mutants of the revised
slice are caught as on the base (28 of 30, 17 of 20), and so are the top's
(28 of 30, 20 of 20). The revised slice's abstract is the base's byte for byte.
CI's ``function-1250-metal`` and ``early-slice-1250-metal`` run the revised
slice's bench, mutants and early sign-off on every landing.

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
- The first base top's slice budget misses (``in_data[68]``) were the
  base's and are gone on the final base.
- ``check-1250-metal`` runs scan, flat timing and the budgets, and leaves
  the timed scan, reset, target and spare checks to ``check-1250``, since the
  revision changes no chain, clock or target, and the spare check would flag
  the spares that it uses.
- All timing through the SRAMs rests on their typical-only views and is an
  estimate.
