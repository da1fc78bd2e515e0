Slice at 1.25 GHz: first runs and closure
==========================================

The slice of the 1.25 GHz grade (level ``zsd_slice_1250``) is the changed
slice, with the steal threshold in its RTL, synthesized and laid out anew at
800 ps. It keeps the 1.125 GHz slice's outline, pins, pin order, macro places
and power grid, since it runs the same floorplan scripts. On the routed DEF
all 881 pins, in order, the 12 macros and the 42,095 stripe shapes of the
grid equal those of ``build/zsd_slice/final.def``.

Every layout below comes from ``make final-zsd_slice_1250
views-zsd_slice_1250 NUM_CORES=4`` on commit d43db18 with the grade's files
as described here (not yet committed), and every sign-off figure from
``signoff run signoff/zsd_slice_1250.toml --only slack,electrical``. The
SRAMs have typical views only, so every figure through them is an estimate.
Slack is in ps, setup at SS and hold at FF, in the functional mode.

Detailed placement stopped on the ECO areas
-------------------------------------------

The first run with the settings as they were stopped in detailed
placement::

  [WARNING DPL-9532] 157 of them are fixed and lie under a placement blockage, first PHY_EDGE_ROW_155_6_Left_1151.
  [ERROR DPL-0033] detailed placement checks failed during check placement.

The grade took the slice's ``first_place.tcl``, which sources
``eco_room.tcl``. That script puts partial blockages over the steal arbiter
and the configuration decoder to keep room for the later ECO, and
``eco_release.tcl`` removes them after global placement. The grade's settings
drop the release, since the threshold is already in the RTL, so the
blockages stayed and the detailed placer took the taps under them for
faults. The grade now has its own ``first_place.tcl``, which places and
stitches the scan chains as the slice does but keeps no ECO areas, and its
own ``report_place.tcl``, which leaves out the ECO areas' densities.

First placed and routed timing
------------------------------

The first routed run (run 1) was built on the port budgets of that time
(400 ps on ``cfg_`` and ``rst_n``, 180 ps on the outputs). It routed with
+37.5 ps of setup and +12.0 ps of hold on the flow's extraction and
24,018 cells, 5.9% of them SLVT. While it ran, the port budget block of
``constraints/zsd_slice_1250_func.sdc`` was derived again from the top placed
at 800 ps: 300 ps on the ``in_``, ``wgt_``, ``cfg_`` and ``rst_n`` inputs and
220 ps on the outputs. The SDC is part of the synthesis key, so the next
build synthesized the slice again. Run 2 is the first one on those budgets,
and it is the starting point of the table below. Sign-off of run 1's layout
against the new budgets gave setup +47.4 ps and hold +11.8 ps.

The table gives the worst slack of each path class in run 2, from our own
sessions on the placed database (placement parasitics, ideal clock, before
hold repair) and on the routed one (the flow's extraction, propagated
clock). A register class is named by the module of its capturing register,
and ``lanes`` holds all eight ``g_lane`` instances.

.. list-table::
   :header-rows: 1

   * - path class
     - placed, setup
     - placed, hold
     - routed, setup
     - routed, hold
   * - into entry banks (SRAM inputs)
     - +128.9
     - -7.6
     - +80.6
     - +17.4
   * - into weight banks (SRAM inputs)
     - +85.7
     - +13.7
     - +87.3
     - +22.8
   * - entry banks to registers
     - +348.1
     - +212.3
     - +293.4
     - +192.8
   * - weight banks to registers
     - +418.5
     - +202.4
     - +428.4
     - +169.4
   * - claim queue (``u_claim_queue``)
     - +90.6
     - +15.3
     - +42.0
     - +12.0
   * - steal arbiter (``u_steal_arbiter``)
     - +93.6
     - +22.0
     - +34.3
     - +15.5
   * - slot table (``u_slot_table``)
     - +84.3
     - +22.0
     - +36.6
     - +16.2
   * - lanes (``g_lane``)
     - +86.0
     - +15.7
     - +41.7
     - +13.1
   * - prefix sum (``u_prefix_sum``)
     - +90.9
     - +21.9
     - +36.3
     - +16.6
   * - staging (``u_staging``)
     - +106.1
     - +21.9
     - +97.7
     - +12.7
   * - input, done report, bank arbiter
     - +90.2
     - +15.1
     - +43.4
     - +11.5
   * - configuration (``u_config``) and top registers
     - +220.7
     - +21.9
     - +206.4
     - +17.2
   * - inputs ``in_``, ``wgt_``
     - +136.4
     - +15.0
     - +84.5
     - +14.1
   * - inputs ``cfg_``, ``rst_n``
     - +78.5
     - +22.1
     - +135.0
     - +16.8
   * - inputs ``scan_in``
     - +327.8
     - +10.4
     - +269.5
     - +14.4
   * - outputs ``out_``, ``in_credit``
     - +241.9
     - +54.6
     - +212.9
     - +31.0
   * - outputs ``scan_out``
     - +262.8
     - +58.8
     - +219.0
     - +38.8

The latest routed paths are the steal arbiter's candidate (from
``g_lane[4].u_lane.read_pointer[2]`` to ``u_steal_arbiter.candidate[2]``,
through two full adders), the prefix sum's window (``u_input.detect_bitmap``
to ``u_prefix_sum.held_value[13]``), the slot table's issue flags and the
claim queue's ``more`` to ``fetch_row``. Each loses 45 to 60 ps from
placement to routing. About 26 ps of that is the clock's on-chip variation
(the launch clock reads 248.5 ps late and the capture clock 208.5 ps early,
less 13.9 ps of reconvergence credit), and the rest is wire. The cones into
the SRAMs keep 80 ps or more, the SRAM clock lead taking up the write
banks' hold as planned.

Closure
-------

No path missed at 800 ps, so neither more SLVT nor placement guidance was
called for. SLVT stays at 6.0% of the cells at placement and 3.1% after
routing, where the repair at global routing trades much of it for slower
flavours, and none was added to the cones into the SRAM inputs. The one fix
was to hold. Run 2 signed off with +10.1 ps, on ``scan_in[1]`` to
``u_input.storage[1][76]`` (SI), and +11.2 ps inside the slice, on
``g_lane[0].u_lane.fetch_row[0]`` to ``u_bank_arbiter.priority_mask[21]``
(SI). The flow's own report read +11.6 ps, under its 12 ps margin, and the
port paths read 4 to 5 ps better there than at sign-off, because the flow's
extraction puts more load on the input port buffers. Hold inside a block
reads 4 to 6 ps worse in flat timing with the top, which would leave about
5 ps. The grade's ``config.mk`` therefore repairs hold to 16 ps in place of
12 ps.

.. list-table::
   :header-rows: 1

   * - 
     - run 2, hold margin 12 ps
     - run 3, hold margin 16 ps
   * - setup, flow's extraction
     - +34.3
     - +37.6
   * - hold, flow's extraction
     - +11.6
     - +13.4
   * - setup, sign-off
     - +45.0
     - +44.1
   * - hold, sign-off
     - +10.1
     - +14.5
   * - hold cells
     - 487
     - 549
   * - cells, SLVT
     - 23,768, 3.1%
     - 23,821, 3.1%
   * - cell area
     - 3,868.7 um2
     - 3,872.8 um2

Run 3 was the slice until its scan port budgets changed (below). Its worst setup
path at sign-off is ``g_lane[2].u_lane.more`` to
``g_lane[6].u_lane.fetch_row[6]`` and its worst hold path
``g_lane[6].u_lane.fetch_row[1]`` to ``u_bank_arbiter.priority_mask[12]``
(SI). The entry banks' write clocks stand three and four levels of the tree
above the leaves, and 17 hold cells drive entry-bank inputs and 15 drive
weight-bank inputs, so the pin channels keep their room.

Figures of run 3
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, SS, sign-off (flow)
     - +44.1 ps (+37.6 ps)
   * - hold, FF, sign-off (flow)
     - +14.5 ps (+13.4 ps)
   * - shift mode, hold at FF
     - +14.5 ps
   * - slew, capacitance, port buffers
     - none over the limits
   * - cells (flow's final report)
     - 23,821
   * - SLVT
     - 750, 3.1% of the cells (limit 28%)
   * - utilization
     - 54.2% placed, 54.9% routed (cells, taps and macros over the core)
   * - global routing
     - 4 edges over the adjusted capacity, all with free tracks
   * - detailed routing
     - 0 violations
   * - ``cfg_addr[4]`` to ``u_config.steal_threshold[1]``
     - +124.8 ps at the 300 ps budget (flow)

The ``cfg_`` inputs thus close with a budget of up to about 420 ps. The same
layout also passed ``--only sdc,constrained,exceptions,clocks,structure,corners,parasitics``
and ``--only placement,macros,grid,routing,antenna`` (antenna not applicable
in this kit). ``structure`` lists nine unread inputs,
``cfg_wdata[15:7]``, which the configuration's ``[[allow]]`` entry covers,
and the sign-off configuration needed no change beyond its port budget rows.

What was not run on run 3
-------------------------

On run 3 no whole sign-off run was made, and the ``power``, ``ir``, ``drc``, ``lvs``,
``bench``, ``gatesim``, ``equiv``, ``rtl`` and ``crossings`` checks were not
run on this layout. Flat timing with the grade's top was not
run, so the 4 to 6 ps of flat hold loss is taken from the 1.125 GHz records.
Timing at global routing was read only from the repair's log, not in a
session of our own. The port budgets may be derived again from the routed
top, and any change of them synthesizes and lays out the slice anew.

Scan port budgets
-----------------

The slice's ``func`` constraints now budget the scan ports from the routed
top (commit 2950e48, ``constraints/zsd_slice_1250_func.sdc``): ``scan_in``
arrives at most 500 ps after the clock (in place of the link inputs' 300 ps),
since the top's own ``scan_in`` ports take 200 ps and the pins see up to
443 ps with the route, and ``scan_out`` is held 20 ps past the clock, since
the spine's segment heads need up to 7.7 ps of hold after the pin. The sign-off
configuration's port rows carry the same budgets. The grade top's closure
record gives the derivation (``runs/stonefish_zsd_1250_closure.rst``, "Scan
port budgets"). The slice is synthesized and laid out anew from those
constraints; its RTL and every other budget are unchanged.

Release 1.2 run
---------------

``make signoff-1250`` from a clean checkout of commit c257a67, beside the
specification's locked limits, with four threads and ``make signoff`` of the
1.125 GHz grade beside it, built this slice and signed it off with the
release bars: SIGNOFF PASS, 29 checks passed, the lock check among them, and
none open (``runs/zsd_slice_1250_signoff.txt``).

.. image:: zsd_slice_1250_route.png
   :width: 600

The routed slice of that run, ``build/zsd_slice_1250/final.png`` as the
picture rule draws it with ``flow/zsd_slice/picture.tcl``: cells in grey,
macros as outlines, north up, with no layer or net drawn. The eight weight
banks stand along the south edge under their lanes and the four entry banks
in the middle of the logic band, below the ``in_`` pins on the north edge. The
logic fills the band above the weight banks and runs down between them where
the lanes meet their banks.

.. list-table:: Release 1.2 run, sign-off figures
   :header-rows: 1

   * - figure
     - value
   * - setup, func SS
     - +45.3 ps, ``u_input.detect_bitmap[4]`` to ``u_prefix_sum.held_value[1]``
   * - hold, func FF
     - +11.2 ps, ``scan_in[0]`` to ``u_input.storage[2][15]`` (SI)
   * - hold, func SS
     - +22.5 ps, ``in_data[28]`` to ``u_input.storage[5][28]``
   * - cells, synthesized and placed
     - 20,763 and 24,528
   * - cell area
     - 3,916.0 um2
   * - wire length
     - 236,947 um
   * - power
     - 72.9 mW, 55.9 mW of it in the SRAMs
   * - static IR drop
     - 0.24%
   * - global routing
     - 16 gcell edges over the adjusted capacity by 16 tracks, all with free
       tracks (flow log ``5_1_grt.log``)
   * - detailed routing, DRC
     - 0 violations, 0 in sign-off's DRC
   * - mutants
     - 28 of 30 (one more set aside by the check), 17 of 20 in control

The worst hold at FF is now on a ``scan_in`` path, timed from the 10 ps input
hold that the constraints give every input. Flat timing with the grade's top,
which times those paths from the top's own ports, is in ``make check-1250``
(``runs/own_checks_1250.txt``).
