Release 1.4 run
===============

A clean checkout of commit 036d158 in ``/work/rel14`` (build folder
``/var/cache/stonefish/rel14_build``), beside the specification's locked
limits, ran ``make signoff``, ``make signoff-1250`` and ``make
signoff-compact`` side by side with ``NUM_CORES=4`` each, after the patched
source copies that they share were made once. Sign-off ran with its own
default thread count, and the machine's load stood at 37 to 48 for the first
hour.

.. list-table::
   :header-rows: 1

   * - level
     - result
     - how it ran
   * - ``zsd_slice``, ``stonefish_zsd``, ``zsd_slice_eco``,
       ``stonefish_zsd_eco``
     - SIGNOFF PASS, 29, 30, 30 and 31 checks
     - ``make signoff``
   * - ``zsd_slice_1250``
     - SIGNOFF PASS, 29 checks
     - ``make signoff-1250``
   * - ``stonefish_zsd_1250``
     - SIGNOFF FAIL (routing), then SIGNOFF PASS, 30 checks
     - ``make signoff-1250``, then the same command alone with ``-j 4``
   * - ``zsd_slice_1250_metal``, ``stonefish_zsd_1250_metal``
     - SIGNOFF PASS, 30 and 31 checks
     - their ``metal-`` targets and sign-off commands, as ``signoff.mk``
       gives them, with ``-j 4``
   * - ``zsd_slice_1250_compact``, ``stonefish_zsd_1250_compact``
     - SIGNOFF PASS, 29 and 30 checks
     - ``make signoff-compact``

The grade top's first run failed in one item::

  ERROR routing      5 of 6 items passed, 583 s
          error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 98 STEP 2428 ;; see /var/cache/stonefish/rel14_build/signoff/stonefish_zsd_1250/routing/tile17.log

and the kernel's log gave the cause::

  Out of memory: Killed process 22409 (openroad.bin) total-vm:7714928kB, anon-rss:7286120kB

The layout under it equals release 1.3's byte for byte
(``runs/layouts_1250.txt``). ``make signoff-1250`` stopped there, so its
remaining steps ran by their own targets in the same checkout:
``signoff run signoff/stonefish_zsd_1250.toml --release -j 4`` alone,
``make metal-zsd_slice_1250 metal-stonefish_zsd_1250``, the two metal
sign-offs with ``--release -j 4`` and ``make -k check-1250 check-1250-metal``.
Side by side, the three grades need more memory than the machine's 47 GB at
the tops' routing checks. A later release run should give sign-off fewer
threads or run the tops one at a time.

Own checks: at 1.125 GHz 10 passed and the 2 listed budget checks failed,
with result files equal to release 1.3's (``runs/own_checks.txt``);
``check-1250`` 7 of 7 and ``check-1250-metal`` 3 of 3, tables equal to
release 1.3's (``runs/own_checks_1250.txt``); ``check-compact`` 7 of 7
(``runs/own_checks_compact.txt``).

Hand-off: ``make handoff``, ``make handoff-1250`` and ``make
handoff-compact`` wrote 30 files each, each manifest with ``"dirty": false``
and commit 036d158. ``make handoff-compact`` first stopped on the compact
top's views, which ``make signoff-compact`` does not write, and passed after
``make views-stonefish_zsd_1250_compact``, as its message asks.

CI: ``.ci/run`` in another clean checkout of 036d158 with an empty ``HOME``
gave 15 passed, 0 failed, in 6 minutes 47 seconds.
