Stand-alone hand-off SDC
========================

The hand-off used to carry the project's own constraint files, which source
sign-off's helper (``/opt/signoff/sdc.tcl``) by its absolute path and take
every port delay from ``at_mean_arrival``. A chip team's timer has no such
file, so it could not read them.

``make handoff`` now reads each mode's constraints on the routed layout of
each level, one corner a session, with the corner's Liberty and the handed-off
SPEF, and writes them back out with ``write_sdc``
(``scripts/handoff_sdc.tcl``). The helper's result is then a plain
``-reference_pin`` on a register clock pin, which any SDC reader takes. The pin
is the register nearest the mean clock arrival at that corner, and it differs
between corners, so there is one file for each mode and corner:

.. list-table:: Reference pins of the port delays
   :header-rows: 1

   * - level
     - slow
     - typ
     - fast
   * - ``zsd_slice``, ``clk``
     - ``u_staging.g_entry[20]...``
     - ``g_lane[4]...``
     - ``g_lane[1]...``
   * - ``stonefish_zsd``, ``clk``
     - ``u_dealer.g_slice[2]...``
     - ``u_dealer.g_slice[1]...``
     - ``u_dealer.g_slice[1]...``
   * - ``stonefish_zsd``, ``hclk``
     - ``u_ahb_regs.token_count[21]...``
     - ``u_ahb_regs.pair_count[31]...``
     - ``u_ahb_regs.command_data[9]...``

Each hand-off SDC is then read alone in a fresh session with only the
handed-off netlist, SPEF and the kit's Liberty of its corner, plus the slice's
hand-off Liberty at the top (``scripts/handoff_sdc_check.tcl``). The check
fails on a line that sources a file or names the helper, on any warning while
reading, and on any difference over 1 ps from the project's constraints in the
worst setup and hold slack, overall and at every signal port. The slacks at
the ports catch a port delay that is lost, which the worst slack alone can
miss. The project's figures come from the session that wrote the file, on the
routed database. Read on the netlist instead, in ``func`` at the slow corner
of both levels, the project's constraints gave the same pins and slacks.

Results
-------

``make handoff HANDOFF_DIR=build/handoff_h3 NUM_CORES=2`` and
``make handoff-cases`` with the same folder, on the working tree at commit
d43db18 with these rules not yet committed, on the ECO layouts then in
``build/zsd_slice_eco`` and ``build/stonefish_zsd_eco``. The 24 sessions took
two minutes in all. Slacks are in ps and come from the handed-off SPEF, which is the
flow's own extraction, so they differ from sign-off's figures.

.. list-table:: Worst slack, project's constraints against the hand-off SDC
   :header-rows: 1

   * - level
     - mode
     - corner
     - setup, project
     - setup, hand-off
     - hold, project
     - hold, hand-off
     - ports equal
   * - ``zsd_slice``
     - func
     - slow
     - 41.65
     - 41.65
     - 28.52
     - 28.52
     - 879 of 879
   * - ``zsd_slice``
     - func
     - typ
     - 183.48
     - 183.48
     - 20.63
     - 20.63
     - 879 of 879
   * - ``zsd_slice``
     - func
     - fast
     - 257.68
     - 257.68
     - 11.49
     - 11.49
     - 879 of 879
   * - ``zsd_slice``
     - shift
     - slow
     - 7545.46
     - 7545.46
     - 28.52
     - 28.52
     - 879 of 879
   * - ``zsd_slice``
     - shift
     - typ
     - 7689.48
     - 7689.48
     - 20.63
     - 20.63
     - 879 of 879
   * - ``zsd_slice``
     - shift
     - fast
     - 7749.92
     - 7749.92
     - 11.49
     - 11.49
     - 879 of 879
   * - ``stonefish_zsd``
     - func
     - slow
     - 63.02
     - 63.02
     - 36.84
     - 36.84
     - 3280 of 3280
   * - ``stonefish_zsd``
     - func
     - typ
     - 196.59
     - 196.59
     - 20.78
     - 20.78
     - 3280 of 3280
   * - ``stonefish_zsd``
     - func
     - fast
     - 245.81
     - 245.81
     - 13.83
     - 13.83
     - 3280 of 3280
   * - ``stonefish_zsd``
     - shift
     - slow
     - 3607.21
     - 3607.21
     - 36.84
     - 36.84
     - 3280 of 3280
   * - ``stonefish_zsd``
     - shift
     - typ
     - 3730.70
     - 3730.70
     - 20.78
     - 20.78
     - 3280 of 3280
   * - ``stonefish_zsd``
     - shift
     - fast
     - 3797.31
     - 3797.31
     - 13.83
     - 13.83
     - 3280 of 3280

Every port slack matched exactly, not only within 1 ps. The bad input
``tests/cases/handoff_missing_delay.tcl`` takes the setup input delay of
``in_valid`` out of the slice's functional SDC at the slow corner, and
``make handoff-cases`` shows the check refusing it::

    handoff sdc FAIL: zsd_slice func slow: port in_valid setup slack INF, project's constraints 134.265320
    handoff sdc FAIL: zsd_slice func slow: 1 differences
    case handoff_missing_delay: the check failed, as it must

Not checked
-----------

The files were read only by the router's timer. No other SDC reader was tried,
and the check does not show that another timer places ``-reference_pin`` the
same way. The comparison covers slacks at the ports and overall, not every
internal endpoint, so a changed exception that does not move a worst slack
would pass. ``write_sdc`` drops the comments, so each file names the project
SDC where the reasons for its exceptions stand.

Release 1.1
-----------

``make handoff`` in the clean checkout of release 1.1 (commit 9868662), after
its ``make signoff``, wrote 30 files with a clean manifest, and every SDC
matched the project's constraints within 1 ps. The slice's figures are those
above. The top's differ in ``func``, since the top's ECO stage now repairs the
spine's nets to the slice pins::

  handoff sdc stonefish_zsd func slow: setup 81.22 ps, hold 36.84 ps, 3280 ports, as the project's constraints within 1 ps
  handoff sdc stonefish_zsd func typ: setup 196.72 ps, hold 20.78 ps, 3280 ports, as the project's constraints within 1 ps
  handoff sdc stonefish_zsd func fast: setup 246.01 ps, hold 13.83 ps, 3280 ports, as the project's constraints within 1 ps

The 1.25 GHz grade
------------------

``make views-stonefish_zsd_1250 handoff-1250`` in the clean checkout of
release 1.2 (commit f5f6058), after its ``make signoff-1250``, wrote 30 files
into ``build/handoff_1250`` with a clean manifest whose ``grade`` entry reads
1.25 GHz, ``clk`` at 800 ps. Every SDC matched the project's constraints
within 1 ps::

  handoff sdc zsd_slice func slow: setup 37.58 ps, hold 31.06 ps, 879 ports, as the project's constraints within 1 ps
  handoff sdc zsd_slice func fast: setup 268.08 ps, hold 13.33 ps, 879 ports, as the project's constraints within 1 ps
  handoff sdc stonefish_zsd func slow: setup 24.96 ps, hold 37.82 ps, 3280 ports, as the project's constraints within 1 ps
  handoff sdc stonefish_zsd func fast: setup 159.06 ps, hold 12.91 ps, 3280 ports, as the project's constraints within 1 ps

The top's views are not part of ``make signoff-1250``, and the hand-off
writes no view itself, so ``views-stonefish_zsd_1250`` comes first.
