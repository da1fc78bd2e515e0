Claim queue run
===============

Since release 1.6 the ``steal`` run ends with ``claim_push``'s stimulus and
checks, after a quiet bus, at every level, so sign-off's twelve runs carry it
and its mutant check catches mutant 10 (the README's mutant tables). What
follows is the earlier record, from when the run stood in no run list.

In release 1.2 the 1.25 GHz grade's slice let mutant 10 through at 800 ps
(``zsd_claim_queue.sv:46``, listed under Mutants in ``doc/design_review.rst``).
At 888.8 ps ``done_burst`` catches it only through the traffic that its seed
draws. The mutant inverts bit 1 of ``count`` in the one compare of the queue's
entry logic that places a token pushed in the cycle of a claim at position 10,
so the compare stands for a count of 9 in place of 11. A push at a count of 9
also writes position 10, which lies past the tail and does no harm, but a push
in the cycle of a claim with 11 tokens waiting is lost, and position 10 keeps
a stale entry that a lane claims later. The same mutation is mutant 10 of the
frozen slice (``zsd_slice``) and of the ECO's slice (``zsd_slice_eco``) as
well.

The new run ``claim_push`` drives a push in the same cycle as a claim at every
queue depth from 1 to 13. The bench sees no claim at its ports,
so each episode starts from a core reset, which puts every bank arbiter in the
same state, and a weight stream holds every lane while the queue fills. The
claims then fall in the same cycles after the stream in every episode, and a
sweep of send cycles puts the pushed token into each slice's queue in the
cycle of a claim.

- With stealing off, lane 0 of each slice takes 12 entries, lanes 1 to 7 take
  32 and 1 to 7 tokens wait. Lane 0 claims 8 cycles after the stream, and 11
  send cycles meet that claim in every slice at depths 1 to 7. Eight lanes on
  eight tokens hold eight slots, so no deeper queue can form this way.
- With stealing on, one dense token per slice is split over its lanes, which
  then hold two slots, and 13 tokens wait. The lanes claim them one by one
  within 30 cycles of the stream's end, and 36 send cycles meet those claims
  at every depth from 13 to 1.

A probe of the claim queue's ``push``, ``taken`` and ``count`` in a copy of
the bench (not kept, since the bench must not reach inside the design) showed
a push in the cycle of a claim in all four slices at every depth from 1 to 13,
on the frozen RTL and on the ECO's RTL, at 800 ps and at 888.8 ps. The run takes 113 episodes, about 37,000 cycles
(30 us at 800 ps, 3 s of simulation). It checks nothing of its own: a lost or
repeated token fails the scoreboard's pair, done and drain checks.

Results
-------

The mutant benches that sign-off built (``build/so_bench/LEVEL/mutants/bench0/obj/bench``)
were run with ``+test=claim_push +seed=1``, at both periods, with and without
the mutant (``+signoff_mutant=150`` selects none).

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - 800 ps
     - 888.8 ps
     - no mutant
   * - ``zsd_slice`` (frozen RTL)
     - 10
     - fails (hangs at cycle 27,635)
     - fails (hangs at cycle 27,441)
     - passes at both periods
   * - ``zsd_slice_1250`` (the ECO's RTL)
     - 10
     - fails (hangs at cycle 27,635)
     - fails (hangs at cycle 27,441)
     - passes at both periods

The hang falls in the episodes with stealing on, so the depths of 1 to 7 alone
would not catch this mutant.

The run list
------------

Sign-off allows twelve runs in a bench. The grade's slice and top already
have twelve, and so do the ECO's levels, whose lists
``eco/zsd_slice_tests.patch`` makes from the frozen ones. Added to the lists,
``claim_push`` gives the frozen levels 11 runs and every other level 13, and
``signoff run signoff/zsd_slice_1250.toml --only lock,design,bench,mutants``
failed the design check (``bench/runs: 13 runs (at most 12)``). The run is
therefore in the testbench and in no run list of the repository. A second
bench through ``[[extra_bench]]`` did not build in the mutants stage either,
because its models leave out the kit cells that ``zsd_reset_sync.sv`` uses
(``%Error-MODMISSING ... AO22x1_ASAP7_75t_R``), so it cannot carry the run
until that is settled.

The figures below come from sign-off runs whose configuration is the level's
own with ``design`` pointing at a copy of its description that lists
``claim_push`` after ``steal`` (copies outside the repository, one level at a
time)::

  signoff run CONFIG --only lock,design,bench,mutants --out build/so_bench/LEVEL

The design check fails at 13 runs as said above, and the bench and mutants
groups ran in full. The top levels ran after the slices, one at a time.

.. list-table::
   :header-rows: 1

   * - level
     - period
     - runs
     - bench
     - mutants caught, all (release 1.2)
     - control (release 1.2)
     - survivors
   * - ``zsd_slice_1250``
     - 800 ps
     - 13
     - passed
     - 29 of 30 (28)
     - 17 of 20 (17)
     - 5, 100, 104, 105
   * - ``zsd_slice``
     - 888.8 ps
     - 11
     - passed
     - 29 of 30 (29)
     - 17 of 20 (17)
     - 5, 100, 104, 105
   * - ``zsd_slice_eco``
     - 888.8 ps
     - 13
     - passed
     - 29 of 30 (29)
     - 17 of 20 (17)
     - 5, 100, 104, 105
   * - ``stonefish_zsd_1250``
     - 800 ps
     - 13
     - passed
     - 28 of 30 (28)
     - 20 of 20 (20)
     - 13, 29
   * - ``stonefish_zsd``
     - 888.8 ps
     - 11
     - passed
     - 27 of 30 (27)
     - 20 of 20 (20)
     - 5, 13, 29
   * - ``stonefish_zsd_eco``
     - 888.8 ps
     - 13
     - passed
     - 28 of 30 (28)
     - 20 of 20 (20)
     - 13, 29

On ``zsd_slice_1250`` sign-off credits mutant 10 to ``claim_push``. On
``zsd_slice`` and ``zsd_slice_eco``, where the same mutation is also mutant 10,
it is still credited to ``done_burst``, which sign-off tried first. The top
levels draw other mutants, none of them in the claim queue's entry logic, and
their counts are release 1.2's. Every count is within the bars (26 of 30 and
14 of 20).

Existing runs
-------------

Every existing run prints release 1.2's log at both periods. The release run's
logs were copied aside before any run here and compared with
``scripts/compare_bench_logs.sh``, which now keeps the ``core_reset`` pulse
lines where the old log has them as well (``runs/bench_periods.rst``).

Not covered
-----------

- Depth 14, where eight lanes share one token and 14 wait, is not reached.
  The split leaves one lane idle, so it claims a waiting token and two slots
  stay on the lanes.
- Mutant 104 (``zsd_claim_queue.sv:50``, the compare of position 15 inverted)
  still survives. It changes only what position 15 holds, which a claim
  reads only once 16 tokens wait. We see no way to get there, because a lane
  claims as soon as the head's first row is written, and every waiting token
  holds a slot.
- The episodes' timing rests on the RTL's arbitration after a reset. A change
  that moves the claims by more than two cycles would leave some depths
  undriven without any check failing.
