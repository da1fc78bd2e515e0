Testbench at both clock periods
===============================

The testbench takes its ``clk`` period from ``+period_ns`` (888.8 ps by
default, 800 ps for the 1.25 GHz grade). Its core reset pulses were written in
ns for 888.8 ps. ``core_reset_pulse`` waits ``period_ns - before_edge_ns``
after a ``clk`` edge, and the sixth pulse of ``core_reset`` falls 0.850 ns
before the edge, so at 800 ps it waited -50 ps and the simulator stopped. The
pulse "of two clk cycles between two hclk edges" was 1.7776 ns, 2.22 cycles at
800 ps.

Commit 0cbf6dc writes every time that places a core reset in the ``clk``
cycle as a share of ``period_ns`` and every width as a multiple of it, each
the 888.8 ps time over that period: the nine pulses of ``core_reset``, the
0.3 ns and 4.0 ns pulse of ``ahb_reset`` and ``ring_full``, the two-cycle
pulse, the ``test_mode`` bypass sequence and the reset release of
``start_up``. The fourth pulse of ``core_reset`` stays 60 ns, since it spans
the status checks on ``hclk``, and so do the times after an ``hclk`` edge.
``core_reset`` prints each pulse's place in the cycle. No check, run, seed,
count, threshold or watchdog changed, and the ECO's bench patch applies
unchanged, 8 lines further down. The diff against release 1.1's testbench
(9868662) is 19 lines added and 11 removed. Cases T1 to T8 of
``doc/design_review.rst`` were worked through the old and the new pulses
before the change was committed.

At 888.8 ps
-----------

Every run of the frozen bench and of the bench with the ECO's patch was run
with ``signoff run signoff/LEVEL.toml --only bench`` on the four 1.125 GHz
levels (``build/so/tb/LEVEL``) and compared with release 1.1's run of the same
level (its clean-checkout run at 9868662)::

  scripts/compare_bench_logs.sh RELEASE_1_1/signoff/LEVEL/bench build/so/tb/LEVEL/bench

The script leaves out the simulator's wall and cpu times, the source line of
``$finish`` and the new pulse lines, and compares the rest line by line.

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - runs
     - differ
   * - ``zsd_slice``
     - frozen
     - 10
     - 0
   * - ``stonefish_zsd``
     - frozen
     - 10
     - 0
   * - ``zsd_slice_eco``
     - with the ECO's patch
     - 12
     - 0
   * - ``stonefish_zsd_eco``
     - with the ECO's patch
     - 12
     - 0

Only ``core_reset`` prints new lines, nine of them. On a bad input (release
1.1's logs of ``zsd_slice_eco`` against the 800 ps logs of the grade slice)
the script reports ``12 runs, 12 differ`` and exits 1. Since the stimulus is
the same to the picosecond, the 1.125 GHz grade's gate-level, coverage and
mutant results rest on the same runs as in release 1.1.

At 800 ps
---------

``signoff run signoff/zsd_slice_1250.toml --only bench`` and the same for
``stonefish_zsd_1250`` (``build/so/tb/``, on the grade's RTL) passed every run,
``core_reset`` included. Their only failed item was the pending row of
``core_reset``, which nothing failed under any more, so the grade's rows left
``signoff/pending``. The ``core_reset`` run at 800 ps::

  run core_reset, seed 1, clk period 0.8000 ns
  core_reset pulse 0: falls 0.3375 of a clk cycle before an edge, lasts 2.0000 cycles
  core_reset pulse 1: falls 0.1125 of a clk cycle before an edge, lasts 5.9630 cycles
  core_reset pulse 2: falls 0.0225 of a clk cycle before an edge, lasts 0.3375 cycles
  core_reset pulse 3: falls 0.6863 of a clk cycle before an edge, lasts 75.0000 cycles
  core_reset pulse 4: falls 0.4996 of a clk cycle before an edge, lasts 1.1251 cycles
  core_reset pulse 5: falls 0.9563 of a clk cycle before an edge, lasts 3.8254 cycles
  core_reset pulse 6: falls 0.2250 of a clk cycle before an edge, lasts 13.6139 cycles
  core_reset pulse 7: falls 0.7876 of a clk cycle before an edge, lasts 1.0126 cycles
  core_reset pulse 8: falls 0.3375 of a clk cycle before an edge, lasts 2.9253 cycles
  core_reset: act_ready judged at 5 reset edges with busy lanes

At 888.8 ps the same lines give the same shares, except that the fourth pulse
lasts 67.5068 cycles there.

Release 1.2 and the claim queue run
-----------------------------------

The testbench gained the run ``claim_push`` (``runs/claim_queue_run.rst``),
and no existing run, check, seed, count or threshold changed. The ECO's bench
patch applies to it 84 and 85 lines further down, with no fuzz
(``patch -F0``, and ``make build/zsd_slice_eco/source/applied``). The logs of
the release run were copied aside before any new run, and each level's bench
was run again with ``signoff run CONFIG --only lock,design,bench,mutants``
(``build/so_bench/LEVEL``) and compared::

  scripts/compare_bench_logs.sh RELEASE_1_2/LEVEL/bench build/so_bench/LEVEL/bench

Release 1.2's logs already hold the nine pulse lines of ``core_reset``, so the
script now drops them from the new log only where the old one has none, and
otherwise compares them too. Given a release 1.2 log whose fifth pulse line
was changed, it reports ``differs run.test=core_reset.log`` and exits 1.

.. list-table::
   :header-rows: 1

   * - level
     - period
     - runs compared
     - differ
   * - ``zsd_slice``
     - 888.8 ps
     - 10
     - 0
   * - ``zsd_slice_eco``
     - 888.8 ps
     - 12
     - 0
   * - ``zsd_slice_1250``
     - 800 ps
     - 12
     - 0
   * - ``stonefish_zsd``
     - 888.8 ps
     - 10
     - 0
   * - ``stonefish_zsd_1250``
     - 800 ps
     - 12
     - 0
   * - ``stonefish_zsd_eco``
     - 888.8 ps
     - 12
     - 0

``claim_push`` itself passed at every level and period.

Not covered
-----------

The ECO's bench patch still calls ``core_reset_pulse(0.3, 4.0)`` in its
``threshold`` runs, in ns. The patch is frozen, and at 800 ps that pulse still
falls 300 ps before an edge and covers five edges (T8). The status checks go
to any pulse wider than 40 ns, so above a period of 2.94 ns the seventh pulse
would get them too (T7); neither grade comes near that.
