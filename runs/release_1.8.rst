Release 1.8 run
===============

Commit 88a8b85 holds every input of the layouts of release 1.8. It was
checked out from nothing in ``/work/rel18``, beside the specification's locked
limits, with the build folder ``/var/cache/stonefish/rel18_build``. Three
streams built all twelve levels side by side at ``NUM_CORES=4`` in 11
minutes, the compact top from release 1.6's layout with the spine's reset
repair made on it (``runs/stonefish_zsd_1250_compact_repair.rst``). ``make
released-layouts`` then found all 24 layout files equal to
``runs/layouts_1.8.txt``, so only the compact top differs from release 1.7.

Both compact levels were signed off whole in that checkout, the slice first,
whose run the top's ``levels`` check reads.

.. list-table::
   :header-rows: 1

   * - level
     - result (``--release``)
     - figures
   * - ``zsd_slice_1250_compact``
     - SIGNOFF PASS, 29 checks, record 17 of 17
     - setup +61.7 ps, hold +15.2 ps, 73.1 mW, IR drop 0.23%, mutants 29 of
       30 and 17 of 20
   * - ``stonefish_zsd_1250_compact``
     - SIGNOFF PASS, 31 checks, frozen (placement, pins, pin order and
       outline, the 19 removed cells listed; 18 added, none moved or
       resized), levels and record (18 of 18) passed
     - setup +32.2 ps, hold +10.0 ps, 325.1 mW, IR drop 2.12% (VDD) and
       1.80% (VSS), mutants 28 of 30 and 20 of 20

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 72 s
   PASS  electrical   13 of 13 items passed, 101 s
   PASS  ir           2 of 2 items passed, 538 s
   PASS  mutants      2 of 2 items passed, 1182 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS stonefish_zsd_1250_compact: 31 passed; not applicable: antenna, rebuilt, faults

The low-power levels' frozen checks compare them with the compact layouts,
so both were signed off whole again in the same checkout, after the compact
levels, and gave release 1.7's figures on the same bytes.

.. list-table::
   :header-rows: 1

   * - level
     - result (``--release``)
     - figures
   * - ``zsd_slice_1250_lp``
     - SIGNOFF PASS, 30 checks, frozen against the compact slice
     - setup +46.6 ps, hold +10.4 ps, 59.3 mW, mutants 29 of 30 and 17 of 20
   * - ``stonefish_zsd_1250_lp``
     - SIGNOFF PASS, 31 checks, frozen (ports, pins, pin order, outline)
       against the repaired compact top, 0 changes
     - setup +11.8 ps, hold +13.3 ps, 269.5 mW, IR drop 1.72%, mutants 27
       of 30 and 20 of 20

The other eight levels' layouts are byte for byte those that release 1.7's
run signed off (``runs/release_1.7.rst``), and they were not signed off
again.

Own checks, hand-offs and CI
----------------------------

.. list-table::
   :header-rows: 1

   * - run, in the release checkout
     - result
   * - ``make check-compact``
     - 7 of 7 (``runs/own_checks_compact.txt``): all 6,944 slice budget
       checks met, the least by 22.2 ps; flat timing +34.3 ps setup at SS
       and +12.8 ps hold at FF; chain 39 holds 118 flops
   * - ``make check-compact-cases``
     - 4 of 4 bad inputs refused, ``repair_chains_unnamed`` among them
   * - ``make check-1250-metal``, ``make check-eco``
     - 3 of 3, and 4 of 5 with the listed scan budget misses (64 pins);
       the flat timing and budget tables equal release 1.7's records after
       the repair scripts' ``dont_touch`` change
   * - ``make repair-stonefish_zsd_1250_compact``
     - the repaired routed netlist proved equal to the repaired RTL
   * - ``make handoff``, ``handoff-1250``, ``handoff-compact``, ``handoff-lp``
     - 30 files each, clean manifests that name 88a8b85

CI passed 18 of 18 in 698 s in a third clean checkout of 88a8b85
(``/work/ci18``) with an empty ``HOME``.

Not run in this release: the whole sign-off of the eight other levels, the
own checks of the unchanged 1.125 GHz closed layouts, of the base grade and of
the low-power levels, and ``check-bench-simulators``, since no RTL or bench
changed.
