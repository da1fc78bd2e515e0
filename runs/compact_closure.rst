Compact outline: closure
========================

The compact levels' layouts of commit 971746d were signed off whole, the
slice first, each with ``--record`` so that ``runs/signoff.csv`` holds their
figures (``build/signoff/zsd_slice_1250_compact``, 4 threads, and
``build/signoff/stonefish_zsd_1250_compact``, 6 threads). Both gave SIGNOFF
PASS: 28 checks of the slice and 29 of the top, with the specification's
limits of the compact levels. ``make check-compact`` then passed all 7 own
checks on the same layouts. The SRAMs have typical views only, so every
figure through them is an estimate. Slack is in ps, setup at SS and hold at
FF, in every mode.

.. list-table::
   :header-rows: 1

   * - figure
     - compact slice
     - compact top
     - grade (release 1.3 run), slice / top
   * - die
     - 183.6 x 91.26 um, 16,755 um2 (goal 16,800)
     - 381.456 x 223.02 um, 85,072 um2 (goal 85,300)
     - 19,760 / 98,502 um2
   * - starting utilization
     - 59.9% (58 to 62%)
     - 86.2%, reported
     - 50.8% / reported
   * - setup slack
     - +61.7 (``u_input.detect_bitmap[13]`` to ``u_prefix_sum.held_value[13]``)
     - +31.7 (``wgt_data[0]`` to ``u_weight_pipe.row_data[0]``)
     - +34.0 / +4.0
   * - hold slack
     - +15.2
     - +10.0
     - +14.3 / +14.1
   * - static drop, VDD / VSS
     - 0.23% / 0.23% (share 0.75%)
     - 2.12% / 1.80% (share 2.25%)
     - slice 0.26% / 0.24%, top 1.92% / 1.61%
   * - power, typical corner, workload run
     - 73.1 mW
     - 325.1 mW
     - 72.8 / 325.2 mW
   * - placed cells, SLVT share
     - 24,852, 5.9%
     - 31,190, 11.7%
     - 2.5% / 13.6%
   * - mutants, all / control
     - 28 of 30, 17 of 20
     - 28 of 30, 20 of 20
     - the same
   * - coverage, lines and branches
     - 100%
     - 100%
     - 100%

The slice's drop adds to the top's at the same point, 2.34% on ``VDD`` and
2.03% on ``VSS`` in all, inside the specification's 3%. Without the compact
top's own bump table the top alone read 2.61% on ``VDD``
(``runs/stonefish_zsd_1250_compact_floorplan.rst``).

Own checks (``make check-compact``, ``build/checks_1250_compact``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, every chain, RTL-free netlists and with SDF
     - pass, 40 chains at the top and 8 in the slice
   * - four-state reset
     - pass
   * - flat timing across both levels
     - func: setup +34.3 (SS), hold +13.9 (FF); shift: setup +3,611.4,
       hold +13.9; on paths across the slice boundary in func, setup +142.5
       (SS) and hold +37.4 (FF)
   * - slice port budgets, four slices
     - 6,944 checks pass, least margin 22.2 (``u_slice_2/out_value[34]``,
       output hold), least setup-side margin 25.5 (``u_slice_0/in_data[97]``)
   * - spares
     - pass at both routed levels
   * - targets
     - start 59.9%, ratio 2.012, channels 9.936 um, SLVT 5.9% and 11.7%;
       clk insertion at the slice's port registers 219.3 to 240.4 ps (skew
       21.1 ps), at the top's 353.1 to 365.6 ps (skew 12.5 ps)

The release run's figures are given in ``README.rst`` and equal these where
the layouts are equal.
