ECO top budgets read from the slice's constraints
=================================================

The 1.125 GHz ECO top's scripts carried their own copy of the slice port
budgets (300 ps for the link and weight inputs, 400 ps for configuration and
reset, 180 ps for the outputs, 10 ps and 0 ps of hold).
``flow/stonefish_zsd/eco_budgets.tcl`` now reads them from
``constraints/zsd_slice_func.sdc``, which make passes in as ``SLICE_SDC``. The
script still names the port groups that the repair holds to a budget, but each
pin's figure is the last ``set_input_delay`` or ``set_output_delay`` line of
that file that matches it, as in the constraints themselves. A delay line in
any other form stops the run, and so do a variable that was never set and a pin
that no line covers. The 1.25 GHz grade reads its slice budgets in
``flow/stonefish_zsd_1250/tree_repair.tcl`` and does not use this file.

Run
---

The ECO top was rebuilt in a copy of the release 1.2 build, from commit
28e1a56 with the changed scripts (``make eco-stonefish_zsd NUM_CORES=4``, 1 min
56 s). Only the ECO repair, the hold round, the finish stage and the two
reports ran again, since the content keys of the slice and the closed top did
not change. Each product was compared with ``cmp`` against the release build.

.. list-table::
   :header-rows: 1

   * - file
     - against the release 1.2 build
   * - ``final.def``, ``final.gds``
     - equal
   * - ``budget_report.txt``
     - equal
   * - ``6_final.spef``, ``6_final.v``
     - equal
   * - ``final_report.txt``
     - the four ``read_spef`` time lines differ, nothing else

The repair log gives the same counts as before (``eco: 404 of 956 slice input
pins miss their target``).

Bad inputs
----------

The report script was run alone on the rebuilt layout at the slow corner. With
the slice's constraints it printed the slow half of ``budget_report.txt`` byte
for byte. Three copies of the constraints, each spoiled by one ``sed`` or
``grep``, stopped it with an error.

.. list-table::
   :header-rows: 1

   * - copy
     - message
   * - the ``-max`` line of ``rst_n`` removed
     - ``sets no max input delay on rst_n``
   * - ``set control_budget 400`` removed
     - ``uses control_budget before setting it``
   * - ``-add_delay`` on the ``in_credit`` line
     - ``unparsed delay line``

These copies are not kept in ``tests/cases``, since the reader is a guard
inside the ECO flow and not one of the own checks. The full ECO and its hold
round were not run on a spoiled file. They source the same reader.
