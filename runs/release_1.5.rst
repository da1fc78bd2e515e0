Release 1.5 run
===============

A clean checkout of commit 0ab67a1 in ``/work/rel15`` (build folder
``/var/cache/stonefish/rel15_build``), beside the specification's locked
limits, ran ``make signoff-lp`` and, a minute later, ``make released-layouts``
side by side with ``NUM_CORES=4`` each. The run started at 05:26 and both
targets had ended by 06:05. The own checks of every other grade then ran on
the rebuilt layouts in the same checkout, one after the other, followed by
the four hand-offs. CI ran in another clean checkout of the same commit.

A first start of the same run, from commit 549fbc7, was stopped after 25
minutes. Its ``make signoff-lp`` had signed off the low-power slice (SIGNOFF
PASS), but the grade top's synthesis in the rebuild of the released layouts
stopped on the missing view of the grade slice::

  ERROR: [LIB-001] cannot read build/zsd_slice_1250/views/zsd_slice_slow.lib: No such file or directory (os error 2)

``make released-layouts`` built the grade top before the grade slice's
views, which a working build always has. Commit 0ab67a1 builds the views
first, and builds the compact slice's views in ``make signoff-lp`` too, which
the compact top needs for the same reason. The run was started again from
nothing.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``zsd_slice_1250_lp``, ``--release``
     - SIGNOFF PASS, 30 checks, lock compared; the ``record`` check found
       every figure equal to ``runs/signoff.csv``
   * - ``stonefish_zsd_1250_lp``, ``--release``
     - SIGNOFF PASS, 31 checks, lock compared, ``levels`` and ``frozen``
       passed
   * - ``make check-lp`` (in ``make signoff-lp``)
     - 8 of 8, tables equal to the working build's (``runs/own_checks_lp.txt``)
   * - ``make released-layouts``
     - all 20 files (DEF and GDS of the ten released levels) OK against the
       digests in ``runs/layouts_1125.txt``, ``runs/layouts_1250.txt`` and
       ``runs/layouts_compact.txt``
   * - ``make own-checks`` (1.125 GHz, closed and ECO layouts)
     - 10 passed, 2 failed (release 1.1's listed budget misses); every line of
       ``runs/own_checks.txt`` printed again in order
   * - ``make check-1250``, ``make check-1250-metal``
     - 7 of 7 and 3 of 3, every table of ``runs/own_checks_1250.txt`` equal
   * - ``make check-compact``
     - 7 of 7, every table of ``runs/own_checks_compact.txt`` equal

The ten released levels were signed off on these same bytes in the release
1.4 run, and were not signed off again. The low-power layouts are equal to
those that the working build signed off with ``--record`` at cff0361
(``runs/layouts_lp.txt``).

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
     - 269.17 mW (290)
   * - static drop, VDD / VSS
     - 0.155% / 0.160% (0.75%)
     - 1.723% / 1.461% (2.25%)
   * - clock skew, port skew
     - 29.7, 15.4 ps
     - 17.1, 8.8 ps
   * - mutants, all / control
     - 28 of 30, 17 of 20
     - 27 of 30, 20 of 20

``make handoff``, ``make handoff-1250``, ``make handoff-compact`` and ``make
handoff-lp`` then ran one after the other in the same checkout. Each wrote 30
files with a manifest that names commit 0ab67a1 and is not dirty.
``handoff-lp`` built the low-power top's views, which ``make signoff-lp``
does not write, before it handed them off. CI (``.ci/run``, which calls
``make ci``) ran in ``/work/ci15``, a clean checkout of 0ab67a1, with an empty
``HOME``: 18 passed, 0 failed, in 623 s, while the hand-offs ran beside it.

Excerpts of both sign-off runs are in ``runs/zsd_slice_1250_lp_signoff.txt``
and ``runs/stonefish_zsd_1250_lp_signoff.txt``.
