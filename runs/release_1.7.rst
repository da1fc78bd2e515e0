Release 1.7 run
===============

Commit d811f9e holds every input of the layouts of release 1.7. It was
checked out from nothing in ``/work/rel17``, beside the specification's locked
limits, with the build folder ``/var/cache/stonefish/rel17_build``. Three
streams built all twelve levels side by side at ``NUM_CORES=4`` in 15 minutes
(``make views-zsd_slice final-zsd_slice final-stonefish_zsd eco-zsd_slice
eco-stonefish_zsd``, the 1.25 GHz base with ``metal-zsd_slice_1250
metal-stonefish_zsd_1250``, and the compact and low-power levels), and
``sha256sum`` wrote the digests of ``runs/layouts_1.7.txt``. The working
checkout's layouts, built at other times and thread counts, equal them file
for file.

The four slices that the repaired tops hold were signed off whole in that
checkout, one at a time, at d811f9e. The checkout was then brought to commit
cdc5319, which changes only records, documents and the own checks' scripts,
and the four repaired tops were signed off whole at cdc5319, one at a time,
each after the slices whose runs its ``levels`` check reads.

.. list-table::
   :header-rows: 1

   * - level
     - result (``--release``)
     - figures
   * - ``zsd_slice_eco`` (d811f9e)
     - SIGNOFF PASS, 30 checks, lock, frozen and record (17 of 17) passed
     - setup +48.2 ps, hold +12.1 ps, 65.7 mW, mutants 29 of 30 and 17 of 20
   * - ``zsd_slice_1250_metal`` (d811f9e)
     - SIGNOFF PASS, 30 checks
     - setup +35.1 ps, hold +14.3 ps, 72.8 mW, mutants 29 of 30 and 17 of 20
   * - ``zsd_slice_1250_compact`` (d811f9e)
     - SIGNOFF PASS, 29 checks
     - setup +61.7 ps, hold +15.2 ps, 73.1 mW, mutants 29 of 30 and 17 of 20
   * - ``zsd_slice_1250_lp`` (d811f9e)
     - SIGNOFF PASS, 30 checks
     - setup +46.6 ps, hold +10.4 ps, 59.3 mW, mutants 29 of 30 and 17 of 20
   * - ``stonefish_zsd_eco`` (cdc5319)
     - SIGNOFF PASS, 31 checks, frozen (placement with the repair's 18
       removed cells listed), levels and record (18 of 18) passed
     - setup +85.7 ps, hold +12.9 ps, 294.3 mW, IR drop 1.71%, mutants 28
       of 30 and 20 of 20
   * - ``stonefish_zsd_1250_compact`` (cdc5319)
     - SIGNOFF PASS, 30 checks
     - setup +15.3 ps, hold +11.5 ps, 326.6 mW, IR drop 2.12%, mutants 28
       of 30 and 20 of 20
   * - ``stonefish_zsd_1250_lp`` (cdc5319)
     - SIGNOFF PASS, 31 checks, frozen against the compact top, goals 4 of 4
     - setup +11.8 ps, hold +13.3 ps, 269.5 mW, IR drop 1.72%, mutants 27
       of 30 and 20 of 20
   * - ``stonefish_zsd_1250_metal`` (cdc5319)
     - SIGNOFF PASS, 31 checks, frozen (placement, pins, pin order, outline)
     - setup +1.9 ps, hold +14.3 ps, 325.2 mW, IR drop 1.92%, mutants 28
       of 30 and 20 of 20

Own checks and CI
-----------------

The own checks of every grade ran in the working checkout on the same
layouts (``runs/own_checks.txt``, ``own_checks_1250.txt``,
``own_checks_compact.txt``, ``own_checks_lp.txt``).

.. list-table::
   :header-rows: 1

   * - checks
     - result
   * - ``make own-checks`` (1.125 GHz, closed and ECO layouts)
     - 10 passed and the 2 listed budget misses; flat timing of the repaired
       ECO top +53.6 ps setup (SS) and +13.0 ps hold (FF), every functional
       slice budget met with 16.0 ps to spare
   * - ``make check-1250``, ``make check-1250-metal``
     - 7 of 7 and 3 of 3; the repaired metal top's flat timing +10.0 ps and
       +14.7 ps, every budget met, least margin 2.4 ps
   * - ``make check-compact``
     - 6 of 7: ``check-budgets`` fails on the rebuilt compact top, 380 of
       6,944 checks by up to 14.3 ps (``signoff/pending``); flat timing
       +5.2 ps and +7.0 ps
   * - ``make check-lp``
     - 9 of 9; flat timing +23.2 ps and +13.2 ps, every budget met, least
       margin 7.0 ps
   * - CI (``.ci/run``) in a third clean checkout of df03f64, empty ``HOME``
     - 18 passed, 0 failed, in 13 min 47 s, beside the release run's slice
       sign-offs

The top constraints now derate the fake SRAMs' timing checks at the top, as
the slice constraints do. Flat timing and the budgets of the levels that did
not change (the closed 1.125 GHz levels and the 1.25 GHz base) gave release
1.6's figures again, so no SRAM check sets their worst paths.

After the sign-offs, ``make handoff``, ``handoff-1250``, ``handoff-compact``
and ``handoff-lp`` ran in the release checkout at cdc5319. Each wrote its
hand-off with a manifest that names cdc5319 and is not dirty, and the 1.25
GHz hand-off's top GDS equals the repaired metal top's ``final.gds``.

Not run in this release: ``make released-layouts`` as a target (its digests
were compared with ``sha256sum`` above), ``check-bench-simulators``, and the
own checks in the clean checkout.
