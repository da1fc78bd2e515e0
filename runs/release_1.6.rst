Release 1.6 run
===============

Commit c084f71 was checked out twice from nothing, beside the specification's
locked limits: ``/work/rel16`` (build folder
``/var/cache/stonefish/rel16_build``) ran ``make signoff-lp NUM_CORES=4``, and
``/work/rel16b`` (``/var/cache/stonefish/rel16b_build``) ran ``make
released-layouts NUM_CORES=4`` beside it. Both build the compact and
low-power levels, so each had a build folder of its own. Both started at
13:08; ``released-layouts`` ended after 3,411 s and ``signoff-lp`` after
4,685 s. In ``/work/rel16`` sign-off's bench, mutant and coverage checks
then ran on the ten other levels, one level at a time (``signoff run
signoff/LEVEL.toml --only bench,mutants,coverage -j 4 --out
build/signoff_rel/LEVEL``), from 13:09 to 14:16, followed by ``make -f
Makefile -f checks.mk check-bench-simulators check-bench-simulators-case``.
In ``/work/rel16b`` the own checks of every other grade and the four
hand-offs ran one after the other on the rebuilt layouts. CI ran in a third
clean checkout of c084f71.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``zsd_slice_1250_lp``, ``--release``
     - SIGNOFF PASS, 30 checks, lock compared (2 of 2), ``record`` 17 of 17
       within 2% of ``runs/signoff.csv``
   * - ``stonefish_zsd_1250_lp``, ``--release``
     - SIGNOFF PASS, 31 checks, lock compared, ``levels``, ``frozen`` and
       ``record`` (18 of 18) passed
   * - ``make check-lp`` (in ``make signoff-lp``)
     - 9 of 9, ``check-mutant-proofs`` among them; every table equal to
       release 1.5's but the memory gates' summary, which the moved bench
       changed (``runs/own_checks_lp.txt``): 768 gates in 12 runs, 0 missed,
       0 extra, and ``threshold`` passes the bench
   * - ``make released-layouts``
     - all 24 files (DEF and GDS of twelve levels) OK against
       ``runs/layouts_1125.txt``, ``runs/layouts_1250.txt``,
       ``runs/layouts_compact.txt`` and ``runs/layouts_lp.txt``
   * - ``signoff run --only bench,mutants,coverage``, ten levels
     - SIGNOFF PARTIAL (only the three checks asked for were run) with all three
       passed at every level; figures below
   * - ``check-bench-simulators``
     - 5 of 5 sets: base 10 of 10, eco, grade, metal and lp 12 of 12 runs
       the same under both simulators and passed; its case
       ``signature_differs`` failed as it must
   * - ``make own-checks`` (1.125 GHz, closed and ECO layouts)
     - 10 passed, 2 failed (release 1.1's listed budget misses); every line
       of ``runs/own_checks.txt`` printed again in order
   * - ``make check-1250``, ``make check-1250-metal``, ``make check-compact``
     - 7 of 7, 3 of 3 and 7 of 7, every table equal to release 1.5's
   * - ``make handoff``, ``handoff-1250``, ``handoff-compact``, ``handoff-lp``
     - each wrote its hand-off with a manifest that names c084f71 and is
       not dirty
   * - CI (``.ci/run``, which calls ``make ci``), empty ``HOME``
     - 18 passed, 0 failed, in 20 min 4 s (beside the own checks)

Mutants of every level with the bench of release 1.6
----------------------------------------------------

Sign-off's mutant check (``mutants``: 30 drawn over the RTL, 20 in control
logic) from the runs above; the low-power levels from their whole sign-off.
"Before" is the last release's figure of the same level (the README's tables
of release 1.5).

.. list-table::
   :header-rows: 1

   * - level
     - caught, all / control
     - before
   * - ``zsd_slice``
     - 29 of 30 / 17 of 20
     - the same
   * - ``stonefish_zsd``
     - 27 of 30 / 20 of 20
     - the same
   * - ``zsd_slice_eco``
     - 29 of 30 / 17 of 20
     - the same
   * - ``stonefish_zsd_eco``
     - 28 of 30 / 20 of 20
     - the same
   * - ``zsd_slice_1250``
     - 29 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
   * - ``stonefish_zsd_1250``
     - 28 of 30 / 20 of 20
     - the same
   * - ``zsd_slice_1250_metal``
     - 29 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
   * - ``stonefish_zsd_1250_metal``
     - 28 of 30 / 20 of 20
     - the same
   * - ``zsd_slice_1250_compact``
     - 29 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
   * - ``stonefish_zsd_1250_compact``
     - 28 of 30 / 20 of 20
     - the same
   * - ``zsd_slice_1250_lp``
     - 29 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
   * - ``stonefish_zsd_1250_lp``
     - 27 of 30 / 20 of 20
     - the same

At every 800 ps slice the claim-queue survivor (bit 1 of ``count`` in
``5'(i + 1) == count``) is no longer among the survivors; the slices' draws
at 800 ps keep survivors 5 (staging window end), 100 (egress gate's reset
term), 104 or 105 (``'5'(i) == count'`` inverted, the queue's last place)
and 105 or 106 (``weight_write``'s reset), all analysed in the design review.
The low-power top's survivors are 4 (``step_distance[170]`` inverted in ``if
(from_above)``, ``zsd_compact.sv`` line 36: bit 2 of channel 10's distance,
170 = 2 x 64 + 10 x 4 + 2, where the third step passes it on to a channel
that stays, which ``check-mutant-proofs`` proves equal), 13 (``rows_after``)
and 26 (``ce_in`` of lane 4's weight bank in slice 2 stuck at 1).

The twelve runs of sign-off's bench took 22.3 s of simulation together at the
low-power top (longest run 5.8 s, ``steal``), by the simulator's own times in
its run logs, and 20.9 s at the low-power slice, within sign-off's 40 s.

.. list-table:: Low-power levels, release run
   :header-rows: 1

   * - figure
     - slice
     - top
   * - setup / hold slack
     - +46.6 / +10.4 ps
     - +26.4 / +12.8 ps
   * - power (goal)
     - 59.269 mW (63.5)
     - 269.155 mW (290)
   * - bench cycles (``workload``)
     - 3,393
     - 3,393

The layouts are release 1.5's, byte for byte. The top's power moved from
269.165 mW because the activity comes from the bench, whose stimulus moved.

Excerpts of both sign-off runs are in ``runs/zsd_slice_1250_lp_signoff.txt``
and ``runs/stonefish_zsd_1250_lp_signoff.txt``.
