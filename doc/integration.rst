Stonefish-ZSD integration notes
===============================

A chip places ``stonefish_zsd`` once in each compute tile, between the tile's
global buffer (south) and its MAC array (north), with the AHB-Lite fabric on
the west. The block is hardened and signed off as a whole, with its four
slices inside. Its ports, registers and reset behaviour are specified in the
Stonefish-ZSD interface document, and its design in the Stonefish-ZSD
specification. These notes give what the chip must provide and what it can
rely on.

Outline and pins
----------------

The die is 409.914 x 240.3 um (98,502 um2), drawn in R0, and is fixed at
RTL freeze. Every pin lies on the edge that faces its neighbour, on M7 on the
south and north edges and on M4 on the west edge.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - south
     - ``act_``, ``wgt_``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
   * - north
     - ``mac_`` (2,484 pins)
   * - west
     - AHB-Lite, ``hclk``, ``hresetn``
   * - east
     - none

On the south edge the ``act_`` and ``wgt_`` pins are grouped about the middle,
over the channel between the south slices, with ``clk`` at the centre and
``act_valid`` and ``wgt_valid`` next to it. The specification gives the
reasons. The scan pins of chains 0 to 31 stand below their slices. On the north
edge each ``mac_`` pin stands above the slice pin that drives it.

The block routes signals on M1 to M7 and its supply on M8 and M9, so the chip
routes no signal over it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - ``func``
     - ``shift``
   * - ``clk``
     - south
     - 888.8 ps (1.125 GHz)
     - 10 ns
   * - ``hclk``
     - west
     - 2.0 ns (500 MHz), asynchronous to ``clk``
     - 10 ns

The block is signed off with 25 ps of setup and 8 ps of hold uncertainty on
both clocks, in both modes. ``hclk`` needs no phase or frequency relation to
``clk``, because every crossing is a handshake or a synchronized level.

Inside, ``clk`` runs from its pin up the channel between the two south slices
to one buffer at the channel's north end. From its output a tree feeds the
spine's registers, and two arm buffers of their own feed the four slice clock
pins. The port budgets below count from the mean arrival of the clock at the
block's port registers, not from the pin. They hold as written when the
registers of the global buffer and the MAC array are clocked at that same
arrival, which is the block's insertion delay of ``clk``.

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - insertion delay, slow corner
     - skew
   * - ``clk``
     - spine, all 10,229 (3,091 at the ports)
     - 375.3 to 391.3 ps
     - 16.0 ps
   * - ``clk``
     - slice, port registers
     - 217.7 to 241.1 ps after the slice's pin
     - 23.4 ps
   * - ``hclk``
     - all 121 (100 at the ports)
     - 83.7 to 84.9 ps
     - 1.2 ps

The slices' registers are clocked within about 10 ps of the spine's. The
Liberty view's arcs count from the ``clk`` pin and include the insertion delay.
The figures come from ``make check-targets`` on the routed layouts of the
release (``runs/own_checks.txt``).

Resets
------

``rst_n`` (core) and ``hresetn`` (AHB) are asynchronous and active low, and
either may be applied alone, in any order, at any time. Each is synchronized
inside. The interface document gives the clock edges at which the logic enters
and leaves reset, and what each reset alone does.

The last stages of each synchronizer have no reset of their own. At power-up
the outputs are therefore defined only once each clock has run for three
edges with its reset applied. Keep ``rst_n`` and ``hresetn`` low until then.

In functional mode ``test_mode`` must be 0. With ``test_mode`` at 1 the reset
pins drive the resets directly, for the tester.

Port timing budgets
-------------------

Each budget is the time that the chip may use outside the block, measured
from the mean clock arrival at the block's port registers. The block keeps the
rest of the cycle, less the setup uncertainty. The minimum delay is 0 on every
port, so an input may change right at the clock edge, and the block's hold
checks include it.

.. list-table::
   :header-rows: 1

   * - interface
     - direction
     - clock
     - outside
     - inside
   * - ``act_valid``, ``act_data``, ``act_tag``, ``act_tile``, ``act_last``
     - in
     - ``clk``
     - 400 ps
     - 888.8 - 400 - 25 = 463.8 ps
   * - ``act_ready``
     - out
     - ``clk``
     - 400 ps
     - 463.8 ps
   * - ``wgt_``
     - in
     - ``clk``
     - 450 ps
     - 888.8 - 450 - 25 = 413.8 ps
   * - ``mac_``
     - out
     - ``clk``
     - 350 ps
     - 888.8 - 350 - 25 = 513.8 ps
   * - AHB-Lite inputs
     - in
     - ``hclk``
     - 1.0 ns
     - 2,000 - 1,000 - 25 = 975 ps
   * - AHB-Lite outputs
     - out
     - ``hclk``
     - 1.0 ns
     - 975 ps
   * - ``scan_in``, in ``func``
     - in
     - ``clk``, or ``hclk`` for chain 39
     - 400 ps
     - 463.8 ps, or 1,575 ps
   * - ``scan_out``, in ``func``
     - out
     - ``clk``, or ``hclk`` for chain 39
     - 350 ps
     - 513.8 ps, or 1,625 ps

The block is timed with a ``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on
each output. The inside time covers the trip of about 100 um across a slice
on M7 between the pin and the spine's port register. ``scan_`` ports are timed
against the 10 ns clock in ``shift``, and in ``func`` with the budgets in the
table. ``rst_n`` and ``hresetn`` are asynchronous and have no budget outside.
Inside, each is bounded to one ``clk`` period on its way to the first stages of
its synchronizer.

The slice ports are inside the block, so the chip does not see them. Their
budgets are given in the specification's table of slice port budgets. Flat
timing across both levels checks the split, and ``make check-budgets`` holds
every pin of the four slices to its own budget at SS, from the routed
parasitics of both levels (``runs/slice_budgets.rst``).

Slices and their orientation
----------------------------

The four slices are one hardened partition, ``zsd_slice``, placed four times
with one abstract.

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - orientation
     - edge that faces the spine
   * - ``u_slice_0``
     - south-west
     - R0
     - north
   * - ``u_slice_1``
     - south-east
     - R0
     - north
   * - ``u_slice_2``
     - north-west
     - MX
     - south
   * - ``u_slice_3``
     - north-east
     - MX
     - south

Mirroring about the x axis keeps the pin order along x, so a pin of one slice
lies directly across the spine from the same pin of the slice opposite. The
slice's height is a whole number of row pairs and its M6 supply straps are
symmetric about its centre line, so rows, straps and pins line up in both
orientations. Whoever reads the views of one slice (for flat timing, say)
reads each instance's parasitics under its own instance path.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The block's grid ends in M8 and M9
straps, which take the chip's bumps. Sign-off takes the bumps as sources on the
straps under each pad, and the bump array that it uses is part of the top's
sign-off configuration. The chip's bumps must match it.

The block's M9 straps form 24 columns 17.03 um apart, alternating between
``VDD`` and ``VSS``, and take one bump a column in each of seven rows 35 um
apart. Each net thus has 84 bumps, at most 35 um apart both ways, over the
whole die and so over the four rows of weight banks. These rows lie along the
die's south and north edges, each as two groups of about 83 x 42 um at the
ends of a slice, and are the densest load in the block. The specification
allows 3% of static drop from the bump to the cells, shared as 2.25% in the
top's grid and 0.75% inside each slice. Drop outside the block, up to the
bumps, is the chip's.

The block draws 294.1 mW with the activity of the testbench's workload run,
65.7 mW in each slice, of which 50.5 mW is the slice's twelve SRAMs. The
figures rest on typical-only SRAM views and are estimates. The static drop of
each rail, from the bumps to the cells, is the top's grid plus a slice's own:

.. list-table::
   :header-rows: 1

   * - rail
     - top's grid
     - inside a slice
     - total
     - limit
   * - ``VDD``
     - 1.71%
     - 0.23%
     - 1.94%
     - 3%
   * - ``VSS``
     - 1.45%
     - 0.24%
     - 1.69%
     - 3%

The changed slice of the ECO draws within 0.1 mW of the closed one, and the
drop does not move. The specification gives the runs.

Scan
----

The block has 40 scan chains, each in one clock domain, on ``scan_in`` and
``scan_out``. The interface document gives which chain lies where. For
shifting, both clocks run at 10 ns (100 MHz), ``scan_en`` is 1 and
``test_mode`` is 1. Every clock gate opens while ``scan_en`` is 1, and
``test_mode`` lets the reset pins drive the resets, so the tester controls
both. No chain crosses between ``clk`` and ``hclk``, and no lockup latch is
needed.

The tester's budget in shift is half a period on each side. It drives
``scan_in``, ``rst_n`` and ``hresetn`` up to 5 ns after the clock edge and
strobes ``scan_out`` 5 ns before the next one, both counted from the mean clock
arrival at the chain's flops. The constraints of the ``shift`` mode and the
sign-off configuration give these same 5 ns, so the block is signed off against
the budget that the tester gets. Half a period leaves the tester room for its
own skew on 40 parallel chains at 100 MHz, and each shift path inside the
block needs well under a nanosecond. The functional ports keep their
functional budgets in ``shift``.

.. list-table::
   :header-rows: 1

   * - chains
     - where
     - clock
     - flops each
   * - 0 to 31
     - eight in each slice, slice ``s`` holding chains 8 s to 8 s + 7
     - ``clk``
     - 690 or 691, and 698 in each slice's chain 2 after the ECO
   * - 32 to 38
     - spine
     - ``clk``
     - 1,461
   * - 39
     - spine, the AHB-Lite side
     - ``hclk``
     - 119

The longest chain holds 1,461 flops, so a load takes 1,461 shift cycles,
14.6 us at 100 MHz. Each chain takes its flops clock gate by clock gate, so
that neighbours in a chain share a branch of the clock tree. Every link runs
from an inverting output, so a chain inverts when it holds an odd number of
flops, and the tester's patterns must allow for that. The ECO added seven
flops, the new threshold register, to each slice's chain 2, right after
``u_config.steal_enable``.

In functional mode ``scan_en``, ``test_mode`` and ``scan_in`` must be 0, and
``scan_out`` has no meaning.

Hand-off views
--------------

``make handoff`` builds every view below from a clean checkout, from the final
layouts (the changed slice of the ECO and the top that holds it), into
``build/handoff/``. Its ``manifest.json`` lists each file with its SHA-256, its
level, view, corner and, for an SDC, mode, and the commit it was built from. Timing views
are written for the slow corner (SS, 0.63 V, 100 C), where setup is signed
off, the typical corner (TT, 0.7 V, 25 C) and the fast corner (FF, 0.77 V,
0 C), where hold is also signed off, each in a session of its own.

.. list-table::
   :header-rows: 1

   * - view
     - level
     - contents
   * - GDS
     - top, slice
     - the whole block with the slices merged in, and the slice alone. The
       kit's SRAMs have no layout, so their cells stay empty, and memories of
       the same outline and pins take their place in the chip.
   * - LEF
     - top, slice
     - abstract with pins, obstructions and supply pins, in R0
   * - Liberty
     - top, slice
     - timing model for each corner in ``func``
   * - netlist
     - top, slice
     - Verilog after routing, with scan, the top instantiating the slice
   * - SPEF
     - top, slice
     - parasitics, one file for each corner. The kit has one set of RC rules,
       so the three files hold the same extraction.
   * - SDC
     - top, slice
     - constraints for each mode, ``func`` and ``shift``, one file for each
       corner, with every port delay resolved on the routed layout

Arcs that pass through an SRAM rest on the kit's typical-only views and carry
a 10% derate, so they are estimates. The timing models leave out the
exceptions between ``clk`` and ``hclk``, so arcs between the two clocks can
read tighter than the block is.

The SDC files stand alone. The timer wrote them from the project's constraints
on the routed layout, one for each mode and corner, and each port delay counts
from the clock arrival at one named register clock pin (``-reference_pin``),
the register nearest the mean arrival at that corner. That pin differs between
corners, so the files differ too. Read alone with the netlist, the SPEF and the
corner's Liberty (at the top also the slice's), each file gives the same worst
setup and hold slack, overall and at every port, as the project's constraints
within 1 ps (``make handoff``, ``runs/handoff_sdc.rst``). The reasons for the
exceptions stand in the project's constraints in ``constraints/``.

Speed grade 1.25 GHz
--------------------

The block also comes in a faster grade, with ``clk`` at 800 ps and every
other target unchanged. Both grades have the same modules, instance names,
ports, pin order, outlines, macros and macro places, so a chip can take
either in the same place. The 1.25 GHz grade holds the changed slice, with
the steal threshold in its RTL. Its levels are ``zsd_slice_1250`` and
``stonefish_zsd_1250``, and ``make handoff-1250`` writes its views into
``build/handoff_1250`` with the same file names. The manifest's ``grade``
entry tells the two grades apart.

The ports keep their absolute budgets outside the block, so the block keeps
less inside: 375 ps for the activation ingress and ``act_ready``, 325 ps for
the weight rows and 425 ps for the egress to the MAC array, each after the
25 ps of setup uncertainty. The one exception is ``scan_in`` in ``func``,
which must settle within 200 ps of ``clk`` (400 ps in the 1.125 GHz grade).
The scan flops time ``SI`` in every mode, and the first 32 chains run 243 ps
of wire from the port to their slice before the slice's own path to its first
flop. In ``func`` the tester holds ``scan_in`` at 0 anyway.

The scan chains are balanced in this grade. Chains 0 to 31 run from
``scan_in`` through their slice's chain and then through a segment of 137 to
139 spine flops to ``scan_out``, chains 32 to 38 hold spine flops alone, and
every ``clk`` chain holds 829 or 830 flops. Chain 39 keeps the 119 ``hclk``
flops. A load takes 830 shift cycles, 8.3 us at 100 MHz, against 14.6 us in
the 1.125 GHz grade. The ports, the tester's budget and the clocks in shift
are as above.

Steal threshold
---------------

The ECO added one configuration register to each slice, ``STEAL_THRESHOLD``
at slice address 0x01. Software writes it at AHB address 0x404 + 0x100 s for
slice ``s`` or 0x804 for all four, and cannot read it back. Bits 6:0 hold the
threshold and bits 15:7 are ignored. A lane steals from another lane's list
only while that list holds more entries than the threshold, counted as the
interface document gives. The 1.125 GHz grade's reset value 0 keeps the
behaviour of the slice before the ECO, cycle for cycle. A core reset returns the register to its
reset value (0, or 8 in the metal revision) and an AHB reset leaves it as it
is, so software writes it again after a core reset with the other slice
registers.

Compact outline
---------------

The 1.25 GHz grade also comes on a smaller die, as levels
``zsd_slice_1250_compact`` and ``stonefish_zsd_1250_compact``. It is the
metal revision's design (``ID`` 0x5A5D0208, ``STEAL_THRESHOLD`` resetting to
8) with the same modules, instance names, ports, pin order, clocks and
macros, laid out anew at 60% starting utilization. The slice is
183.6 x 91.26 um and the top 381.456 x 223.02 um, 13.6% less than the
grade's 409.914 x 240.3 um, so the chip's floorplan must change to take it,
and the top's bump table is its own: seven rows 34.17 um apart, the outer
rows 9 um inside the die, 77 bumps a net
(``signoff/stonefish_zsd_1250_compact_bumps.toml``). The ports, their budgets
outside the block and the scan chains are as in the grade. Inside, the
entry banks are arranged differently and the slice holds ``scan_out`` 40 ps
past ``clk`` in place of 20 ps, which only the spine sees. ``make
handoff-compact`` writes its views into ``build/handoff_1250_compact`` with
the grade's file names, and the manifest's notes name the outline. The top
is the routed layout of release 1.6 with the spine's reset repair made on it
as an ECO, so every cell outside the repair stands where it stood.

Low-power derivative
--------------------

The compact outline also comes with its memory clocks gated, as levels
``zsd_slice_1250_lp`` and ``stonefish_zsd_1250_lp``. It takes the compact's
place on the chip unchanged: the same die, ports, pins, pin order, bump table,
budgets outside the block and scan chains, which sign-off's frozen check
holds to the compact layouts. Each SRAM clock pin has a gate of its own,
opened only in the cycles in which its port is used, and the input buffer's
entries and the slot fields written at an allocation are gated as well. In
the bench's workload the slice takes 59.3 mW and the top 269.5 mW, against
73.1 and 325.1 mW for the compact outline. Most of that saving is the
memory views' charge for every clock edge, which a compiled SRAM that stops
its own clock on a low chip enable would not show, so the chip should count
on the standard cells' share (about 3 mW a slice) and take the SRAMs' from
its own memories' views.

In shift mode the memory gates stay closed, so shifting neither writes nor
clocks an SRAM, and a test that needs the SRAMs clocked in shift cannot have
it. Capture and functional mode are unchanged. ``make handoff-lp`` builds its
layouts and views and writes them into ``build/handoff_1250_lp`` with the
grade's file names, and the manifest's notes name the derivative.

Open items
----------

Every level of both grades passes sign-off. The own checks of the 1.125 GHz
grade leave the slice budget check open, as listed in ``signoff/pending``,
and the following are known and left as they are:

- The SRAMs are the kit's fake memories with typical-only views, so every
  figure that passes through them (timing into and out of the banks, power,
  drop) is an estimate.
- DRC runs on the sign-off's sample of windows of each die, not on the whole
  area.
- No shield runs beside the clock entry's wire, because the router has no
  shielding command. The wire has double spacing instead.
- The scan ports of the slices do not meet their budgets in the ``func``
  mode. The top gives its own ``scan_in`` and ``scan_out`` ports 400 ps and
  350 ps in that mode and wires them straight to the slice pins, whose
  constraints allow 300 ps and 180 ps, so the two levels' constraints disagree
  on these pins whatever the layout. The scan flops still time their ``SI``
  pins in ``func``, and timing across both levels meets on these paths. Both
  constraint files are frozen with the closed layouts, so the disagreement is
  listed in ``signoff/pending`` rather than mended here.
- The closed top of release 1.0 was never held to the slice budgets. On it the
  weight rows reach the slice pins up to 167 ps past their 300 ps budget, and
  some ingress, egress and configuration pins miss by 15 to 62 ps
  (``runs/slice_budgets.rst``). Timing across both levels meets there. The
  handed-off top, which holds the changed slice, is repaired in its ECO stage
  and meets every functional budget (``runs/stonefish_zsd_eco_repair.rst``).
- In the 1.25 GHz grade, scan chain 39 holds the ``hclk`` flops alone (118
  in the tops with the spine's reset repair, 119 in the base), 85% under the
  mean chain, since joining it to a ``clk`` chain would need a lockup latch.
  It does not set the load time.
- The 1.25 GHz grade is handed off as its metal revision (``ID`` 0x5A5D0208,
  ``STEAL_THRESHOLD`` resetting to 8), made in metal alone on the base with
  spare cells, and then, at the top, the spine's reset repair, which adds and
  removes cells. The slice's masks against the base are V1 and M2 to M6
  (``runs/grade_metal_eco.rst``), and its base layers are sign-off's frozen
  check. The top's are V0 to M6 (``runs/spine_reset.rst``). Software tells
  the revision by bits 15:8 of ``ID``.
- The grade's spares used by the revision are three in the slice
  (``spare_config_*``) and one OR2 and a tie net at the top. The other groups
  stay tied off for a later change (``runs/grade_spares.rst``).
- The grade top's first global route exceeds the adjusted capacity by 2
  tracks, and the grade slice's by 7, all on edges with free tracks, and
  detailed routing leaves no fault.
- At 800 ps the grade slice's bench, as sign-off ran it up to release 1.5,
  let one mutant of its draw through (the claim queue's place for a token
  pushed in the cycle of a claim). The testbench's ``claim_push`` run catches
  it; since release 1.6 that run's stimulus and checks run at the end of
  ``steal``, one of the twelve runs that sign-off takes, at every level
  (``runs/claim_queue_run.rst``).
- Up to release 1.5 the bench's tasks raced its clocked blocks at the clock
  edge, so the project's simulator and sign-off's drove some rows an edge
  apart and the ``threshold`` run failed under the project's simulator. The
  bench of release 1.6 runs alike under both (``runs/bench_simulators.rst``).
- The least margin of the grade top's slice budgets is 1.3 ps
  (``u_slice_0/in_data[68]``), and the top's setup at sign-off is +4.0 ps on
  a weight input, whose wire from the south pins to the spine takes about
  110 ps.
  In the grade slice that pin's port buffer stands 45 um from the pin, and
  the wire between them counts against the top. The compact slice moves
  every input port buffer to its pin after global placement, and its least
  budget margin on the compact top is 22.2 ps (``u_slice_2/out_value[34]``).
  The grade keeps its released layouts.
- The compact slice's first global route exceeds the adjusted capacity by
  82 tracks and the compact top's by 16, all on edges with free tracks, and
  detailed routing leaves no fault. The slice's entry group stands 0.9 um
  east of the gap's centre, where detailed routing found every bank pin.
  At four other shifts it left 390 to 466 faults along one bank's pin edge,
  and no rule was found that predicts which shifts fail, so a change to the
  slice's grid or macro places must be routed again before it is kept
  (``runs/zsd_slice_1250_compact_floorplan.rst``).
- The low-power top's least slice budget margin is 7.0 ps
  (``u_slice_2/wgt_data[6]``), and flat timing across both levels keeps
  +23.2 ps of setup at SS (``runs/own_checks_lp.txt``).

What software does after a core reset
-------------------------------------

A core reset loses every token in flight, the weight rows in all 32 lane
banks, and the slice configuration registers. The AHB side keeps running, and
``CORE_RESET`` in ``STATUS`` tells software that a core reset happened. After
a core reset, or when it finds ``CORE_RESET`` set, software does the following.

#. Wait until ``CORE_IN_RESET`` reads 0. Until then, writes to a window, to
   ``SNAPSHOT`` or to ``STATUS`` get an ERROR response.
#. Write 1 to ``CORE_RESET`` and wait until it reads 0. Clearing it first means
   that a second core reset during the steps below is seen.
#. Write the slice configuration registers (``CONTROL`` and
   ``STEAL_THRESHOLD``) again, through the broadcast window where all four
   slices take the same value.
#. Have the global buffer load both weight tiles again (256 rows on ``wgt_``)
   before it offers a token.
#. Write ``SNAPSHOT`` to start the counters' baseline again, since the core
   reset cleared them.
#. Read ``STATUS`` once more. If ``CORE_RESET`` is set again, start over.

The spine frames tokens by counting beats from the end of the reset, so the
global buffer must send the next token from its first beat. A token cut by the
reset is sent again whole. Tokens that had no done report before the reset
never get one. The MAC array drops what it gathered for them, and they are
sent again. Slot numbers seen before the reset
mean nothing after it.

An AHB reset alone needs less. The core keeps running with its configuration
and weights. ``TOKEN_COUNT`` and ``PAIR_COUNT`` read 0 until the next
``SNAPSHOT``, and a window write that was crossing when the reset began took
effect once or not at all, so software writes it again.

Weight tiles
------------

Software loads one tile while tokens use the other, because a token in flight
may see either row of a tile that is being written. A weight write takes one
issue cycle from every lane, so a row written during traffic costs up to 32
pairs and a whole tile up to 4,096. The latency bound and the rate goal hold
only with no weight write in flight.
