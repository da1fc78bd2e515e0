Flat timing and scan of the top with the changed slice
======================================================

After the threshold ECO the top holds four copies of the changed slice, two
in R0 and two in MX, on the closed top's routed database finished again with
the changed slice's views and GDS. We ran the project's own checks on these
layouts with ``make check-eco`` at 6d87862, which writes to
``build/checks_eco/``. The layouts are those of ``make eco-zsd_slice`` and
``make eco-stonefish_zsd`` on the scripts and patches of 1318bae, which
6d87862 keeps unchanged. Each level's netlist and parasitics are extracted
from its final database, and the flat run reads the top once and the slice
netlist four times, each copy with its own SPEF. The SRAMs have typical
views only, so every figure through them is an estimate.

The closed figures below come from the same flat timing script on the
netlists and parasitics that ``make check-flat`` had extracted from the
closed layouts, run into a scratch folder with the new logic named as
well::

  make -f Makefile -f checks.mk CHECKS=SCRATCH \
    FLAT_TOP_NETLIST=build/checks/stonefish_zsd/netlist.v FLAT_SLICE_NETLIST=build/checks/zsd_slice/netlist.v \
    FLAT_TOP_SPEF=build/checks/stonefish_zsd/parasitics.spef FLAT_SLICE_SPEF=build/checks/zsd_slice/parasitics.spef \
    'FLAT_LOGIC=u_steal_arbiter.plan_valid*' SCRATCH/flat/summary.txt

Its summary is the same as that of ``make check-flat`` on the closed layouts.

Whole design
------------

Every mode and corner passes, with no net left without parasitics::

  mode   corner     setup        tns     hold  across setup  across hold  result
  func   SS          53.6        0.0     31.5          62.6         98.5  pass
  func   FF         238.7        0.0     13.1         460.4         35.6  pass
  shift  SS        3607.2        0.0     31.5        4206.9         78.8  pass
  shift  FF        3797.3        0.0     13.1        4569.2         28.6  pass
  parasitics top extracted from the routes, slice extracted from the routes
  4 passed, 0 failed

The flat report now also lists the worst setup and hold path that ends in
each instance. An endpoint counts for the slice that holds it, and the top's
own registers and output ports count for the spine. Slacks are in ps, setup
at SS and hold at FF.

.. list-table::
   :header-rows: 2

   * - instance
     - setup, func
     -
     - hold, func
     -
     - setup, shift
     -
     - hold, shift
     -
   * -
     - closed
     - ECO
     - closed
     - ECO
     - closed
     - ECO
     - closed
     - ECO
   * - ``u_slice_0`` (R0)
     - 55.9
     - 53.6
     - 13.1
     - 13.1
     - 4,329.5
     - 4,328.7
     - 13.1
     - 13.1
   * - ``u_slice_1`` (R0)
     - 55.9
     - 53.6
     - 13.1
     - 13.1
     - 4,231.9
     - 4,231.1
     - 13.1
     - 13.1
   * - ``u_slice_2`` (MX)
     - 55.9
     - 53.6
     - 13.1
     - 13.1
     - 4,320.6
     - 4,319.8
     - 13.1
     - 13.1
   * - ``u_slice_3`` (MX)
     - 55.9
     - 53.6
     - 13.1
     - 13.1
     - 4,207.7
     - 4,206.9
     - 13.1
     - 13.1
   * - spine
     - 85.9
     - 90.5
     - 13.8
     - 13.8
     - 3,607.2
     - 3,607.2
     - 13.8
     - 13.8

In the closed slices the worst setup path ran from
``u_claim_queue.count[1]`` to lane 7's ``fetch_row[6]``. After the change it
ends at ``u_steal_arbiter.candidate[0]``, from lane 0's ``read_pointer[2]``.
That flop now also feeds the new entry count, and the ECO's repair put two
buffers behind it (``rebuffer4323`` and ``rebuffer4324``)::

  u_slice_2/g_lane[0].u_lane.read_pointer[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   62.0  462.0
  u_slice_2/rebuffer4323/Y (BUFx3_ASAP7_75t_L)                                  29.5  491.5
  u_slice_2/rebuffer4324/Y (BUFx2_ASAP7_75t_L)                                  39.4  530.9
  ...
  u_slice_2/u_steal_arbiter.candidate[0]$_DFF_P_/D                                   1152.6
  53.6   slack (MET)

The shift-mode setup figure of each slice is the path from ``rst_n`` to the
slice's reset register, and its small spread between the instances is the
top's wire to each. The spine's worst setup path before the change was the
scan output path from ``u_slice_2``'s last flop of chain 2 to
``scan_out[18]`` (85.9 ps in the functional mode), and after it is
``wgt_valid`` into ``u_weight_pipe.row_data[7]`` (90.5 ps). We did not trace
why the scan output path gained those ps. Hold is unchanged in every
instance. The slices' worst hold at FF stays on a scan link of the input
FIFO (``u_input.storage[1][137]`` to ``u_input.storage[5][58]``), away from
the change.

The paths across a slice boundary are the ones that moved most:

.. list-table::
   :header-rows: 1

   * - across a slice boundary (ps)
     - closed
     - ECO
   * - setup, func, SS
     - 174.7
     - 62.6
   * - hold, func, FF
     - 38.0
     - 35.6
   * - setup, shift, SS
     - 4,207.7
     - 4,206.9
   * - hold, shift, FF
     - 30.3
     - 28.6

The setup loss comes from ``cfg_wdata[6:1]``. The closed slice never read
those bits, so at the top their wires to the slice pins ended in no timed
load. They now feed the threshold flops, and the east slices are farthest
from ``u_core_status`` at the AHB end of the spine::

  u_core_status.cfg_wdata[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)    92.2   472.7
  _24722_/Y (INVx1_ASAP7_75t_R)                                     59.0   531.8
  rebuffer5514/Y (BUFx4f_ASAP7_75t_R)                               76.7   608.5
  load_slew18818/Y (BUFx2_ASAP7_75t_L)                              93.5   701.9
  load_slew24575/Y (BUFx2_ASAP7_75t_R)                             135.0   836.9
  rebuffer5515/Y (BUFx3_ASAP7_75t_R)                               109.3   946.2
  u_slice_3/input_eco_3/Y (BUFx2_ASAP7_75t_R)                       75.6  1021.8
  u_slice_3/hold4359/Y (BUFx2_ASAP7_75t_R)                          34.0  1055.8
  u_slice_3/hold4360/Y (BUFx2_ASAP7_75t_R)                          27.0  1082.8
  u_slice_3/_35159__eco4290/Y (AO32x1_ASAP7_75t_R)                  37.2  1120.0
  u_slice_3/u_config.steal_threshold[3]$_DFFE_PP_/D                        1120.1
  62.6   slack (MET)

The bit reaches ``u_slice_3``'s pin about 566 ps after its register's
clock edge (380.6 ps), while the slice was closed against a 400 ps input budget on its
configuration port. The path meets only because the new logic behind the
pin is short (174 ps). The top's final report, which times the slice from
its changed view, reads the same path at the pin with 63.0 ps. The budget
itself therefore does not hold at the top for these six bits, and a later
change that puts deeper logic behind them would miss in the flat run even
if the slice met its own constraints. The hold loss across the boundary
(2.4 ps on ``u_dealer``'s link into ``u_slice_0``'s input FIFO) was not
traced.

New logic
---------

The flat run names the threshold flops (``u_config.steal_threshold*``) and
the steal plan (``u_steal_arbiter.plan_valid*``) and reports the worst path
launched by them and captured by them in each slice. A netlist that lacks
either fails the run before it times anything. The table gives the worst
over the four slices, in ps. The threshold flops are new, so they have no
closed figures.

.. list-table::
   :header-rows: 1

   * - paths
     - setup, func, SS
     - hold, func, FF
     - setup, shift, SS
     - hold, shift, FF
   * - into ``steal_threshold``, ECO
     - 62.6 (``u_slice_3``), 64.4 (``u_slice_1``), 244.0 and 246.9 (west)
     - 24.5
     - 9,173.8
     - 24.5
   * - from ``steal_threshold``, ECO
     - 291.2
     - 24.5
     - 9,402.4
     - 24.5
   * - into ``plan_valid``, closed
     - 86.7
     - 28.8
     - 9,197.9
     - 28.8
   * - into ``plan_valid``, ECO
     - 80.2
     - 28.8
     - 9,191.4
     - 28.8
   * - from ``plan_valid``, closed
     - 151.6
     - 25.9
     - 9,262.8
     - 25.9
   * - from ``plan_valid``, ECO
     - 148.6
     - 25.9
     - 9,259.8
     - 25.9

The threshold's worst hold is the scan link from ``steal_threshold[2]`` to
``steal_threshold[3]``, so no path into the flops' data pins holds less than
24.5 ps at FF. From the threshold the worst setup path is
``steal_threshold[1]`` through the new compare to ``plan_valid``. Into
``plan_valid`` the worst setup path now starts at
``u_steal_arbiter.candidate[4]`` and runs through the new count compare,
80.2 ps at SS as in the slice's own ECO report. Before the change it started
at lane 3's ``limit[1]`` with 86.7 ps. Every slice gives the same figures to
0.1 ps apart from the ``cfg_wdata`` paths above.

Scan, reset and targets
-----------------------

The changed slice's chains are the closed ones plus the flops that the ECO's
scan netlist appends, told by ``scripts/eco_chains.py`` from the closed stitch
report, the closed database's scan links and the ECO's record. It checks
that the links give the stitch report's lengths and that every new flop
follows a flop on a chain::

  scan chain 2: 698 flops, 691 closed and 7 new

The other seven chains keep 690 or 691 flops. Scan shift passes through all
8 chains of the changed slice and all 40 of the top. In the top, chain 2 of
each slice is top chain 2, 10, 18 and 26, each 698 flops and, being even,
not inverting. The spine's chains 32 to 39 are unchanged (seven of 1,461
flops and one of 119).

The four-state reset passes on the patched RTL and on the top's synthesized
netlist with the changed slice's, 472 checks each with 0 failed. That bench
is the frozen design's, so it sees no unknown control output after reset but
does not read the threshold's value.

All 6 judged targets pass. The synthesized, floorplan and placed stages are
the closed ones, from which the ECO starts. At the final stage the changed
slice has 24,181 cells with 3.4% SLVT (closed 24,072 and 3.3%), its 879 pins
all stand on the north edge on M5 in bus order, and its clock reaches 5,545
flops (seven more) with 77.1 ps of skew over all registers (closed 77.0) and
23.5 ps over the 1,967 port registers (closed 23.4 over 1,960). The top's
figures are those of the closed top.

Cases
-----

``make check-eco-cases`` runs the ECO's scan and flat checks on the closed
slice in place of the changed one, and both fail as they must::

  chain  2: length   698 not inverting FAIL: output known from cycle 691, so the chain holds 691 flops, not 698
  Error: flat_timing.tcl, 38 flat timing: no cell u_slice_0/u_config.steal_threshold*

``scripts/eco_chains.py`` was also given a copy of the ECO's record with one
new flop left out, and stopped on the count (7 new scan flops counted, 6
named). The reset and target checks run unchanged on other inputs, and their
own cases in ``check-cases`` stand for them.

Not checked
-----------

``scripts/eco_chains.py`` takes the new flops' places from the ECO's own
record, so the scan check proves that the layout matches that record, not
that the record put each flop where the specification wants it. It refuses a
change that removes flops, because the record does not say from which chain.
The closed figures of the new logic were not made by a make target but by
the command above. No gate-level simulation of the changed top with the
threshold written was run here.

After the top's budget repair (release 1.1)
-------------------------------------------

The figures above are those of release 1.0's top with the changed slice. In
release 1.1 the top's ECO stage repairs the spine's nets to and from the slice
pins against the slice's budgets (``runs/stonefish_zsd_eco_repair.rst``). The
own checks of the release run (commit 9868662, ``runs/own_checks.txt``) read::

  mode   corner     setup        tns     hold  across setup  across hold  result
  func   SS          53.6        0.0     31.5          96.8         98.6  pass
  func   FF         239.0        0.0     13.1         476.2         35.6  pass
  shift  SS        3607.2        0.0     31.5        4268.9         80.5  pass
  shift  FF        3797.3        0.0     13.1        4593.8         28.8  pass

The worst path across a slice boundary gained 34.2 ps (62.6 to 96.8 ps), and
``cfg_wdata[3]`` of ``u_slice_3`` now meets its 400 ps budget with about 50 ps
to spare. The worst paths of the whole design lie inside the slices, so they
did not move.
