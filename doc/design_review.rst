Design review
=============

Before design work began, the plan was checked against the requirements by
working concrete cases through it, by reading and arithmetic. Cases R1 to R13
failed on the plan as first written, and the plan was changed. Cases D1 to D3
were worked through the same way after the RTL was written, and the design
already handled each of them. Cases S1 and S2 were worked through the plan
of the 1.25 GHz grade, from the released records, before its layouts were
built. Cases T1 to T8 were worked through the testbench's core reset pulses,
as written for 888.8 ps and as rewritten in shares and multiples of the
``clk`` period, before the rewrite was committed, by arithmetic and by short
runs of a copy of the testbench with a monitor on the resets. Cases M1 to M3
were worked through the plan for spare cells and a metal-only change of the
1.25 GHz grade, before its layouts were built again. Cases C1 to C4 were
worked through the plan of the grade's compact outline, from its area
arithmetic, geometry and budgets, before its layouts were built. Cases P1 to
P5 were worked through the plan for the grade's power recovery, from the
released grade's RTL, tree hooks and records and the memory views' Liberty,
before its RTL change was written. The last column
names the testbench run (``+test=NAME``) or the flow run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Done was tied to the stored end flag. After two steals of one list
       (lane 1 takes entries 37 to 63, lane 2 then takes 51 to 63), lane 2
       issues entry 63 first and the report leaves while lane 0 still issues
       30 to 36 under the same slot, which may already be given to a new token.
     - high
     - A token is complete when its slot is closed and its issued count equals
       its written count. The slot and its rows are freed when the report leaves.
     - ``steal`` with double steals on long lists. The scoreboard rejects any
       pair of a slot after its report and any pair missing at the report.
   * - R2
     - A token with no nonzero channel stored no entry, so nothing issued, no
       report came, its slot and row held the ring head, and after about 127
       rows the slice stopped returning credits.
     - high
     - A written count of 0 completes at close, with no row.
     - ``zeros`` with all-zero tokens in every slice, and tokens whose only
       nonzero channel is in the last block.
   * - R3
     - Lanes ended a list on the stored end flag. When the last block is empty,
       the row with the newest entry is written again with the flag after the
       lane has read it, or in the same cycle, so the lane waited for ever.
     - high
     - Lanes end on counts. A read of a word in the cycle it is written
       returns the old data. The stored flag is kept and checked, never used
       for control.
     - ``zeros`` with trailing empty blocks and a gap between the two beats.
       An assertion in the slice checks that the flag sits on each token's
       last entry.
   * - R4
     - Two lanes going idle in the same cycle were both given the upper half
       of the longest list, so entries issued twice. A steal of entries that
       the victim already held in its buffer also issued them twice.
     - high
     - One steal a cycle, to the lowest-numbered idle lane. The split falls on
       a word boundary past the victim's read pointer after this cycle's read,
       and no list with fewer than two words past that pointer is stolen from.
     - ``steal`` with bursts that end so that several lanes go idle together,
       and a directed short-list case. Each entry must issue exactly once.
   * - R5
     - The slice had one done port but up to eight tokens could finish in one
       cycle, so a report was lost and its slot never freed.
     - high
     - A pending-done bit for each slot, one report a cycle, oldest first, 1
       to 16 cycles after the token's last pair.
     - ``done_burst`` with many short tokens finishing together. Every token
       must get exactly one report within the window.
   * - R6
     - A gated idle egress register kept its last nonzero value, or a random
       one after power-up or scan, and the MAC array would add it every cycle.
     - high
     - The egress register of an idle lane is loaded with zero before its gate
       closes and is cleared in reset.
     - Four-state reset simulation (no unknown control output or
       ``mac_value`` bit). The scoreboard checks that an idle lane shows zero
       in every run.
   * - R7
     - A lane claimed its next token only when idle, losing two cycles a
       token, which left 31.0 pairs a cycle at the top and no margin.
     - medium
     - A lane claims its next token once its current token is closed and its
       last word is in the lane buffer.
     - ``workload``, figure ``pairs_per_kcycle`` (goal 28,800).
   * - R8
     - A weight write takes every lane's single-port bank for a cycle and no
       rate was given, so a tile loaded during traffic costs 4,096 pairs and
       delays a new token by up to 128 cycles.
     - medium
     - A weight write counts as contention. The loss is stated in the
       interface document, and latency and rate are measured with no write in
       flight.
     - ``weight_load`` loads a tile during traffic, checks every pair and
       prints the loss.
   * - R9
     - A core reset alone dropped weight rows and cleared the slice registers,
       and the status bit lasted only as long as the reset.
     - medium
     - A sticky ``CORE_RESET`` bit, cleared by writing 1.
     - ``core_reset`` in mid-traffic and mid-weight-load, with an access in the
       first cycle after the reset.
   * - R10
     - ``act_ready`` from a plain register was still 1 at the first edge of a
       core reset, so a beat could be taken by logic being reset.
     - medium
     - ``act_ready`` is gated by the synchronized reset.
     - ``core_reset``: no transfer completes while the core is in reset.
   * - R11
     - The latency table claimed two spare cycles, but a token whose first
       nonzero channel lies in the second beat reaches edge 13, and the
       floorplan named a weight-address register that the table lacked.
     - high
     - The margin is one cycle. The weight bank's address comes from the lane
       buffer through logic.
     - ``latency``, figure ``first_pair_latency_cycles`` for both cases (goal 14).
   * - R12
     - A 2% share of the drop at the top is exceeded over the weight-bank rows
       (about 3.4 W/mm2, about 2.8% at a 50 um bump pitch), while 1% inside the
       slice is five times what such blocks show.
     - medium
     - The 3% is split 0.75% in the slice and 2.25% at the top. The bump pitch
       over the bank rows is at most 35 um, with sources on the straps under
       each pad.
     - Sign-off ``ir`` at both levels with the bump array as sources.
   * - R13
     - The spine's 7,700 scan flip-flops alone filled its planned 2,800 um2,
       before port buffers, block selects and the clock tree.
     - low
     - The spine was restated as about 16,000 cells and 3,600 um2, 30 to 40 um high.
     - First synthesis cell count of each level, in ``runs/``.
   * - D1
     - Rows are freed in token order, so 16 slots of 8 rows do not bound the
       ring. A 128-entry token on lane 0 holds rows 0 to 7 while seven short
       tokens finish, a 128-row weight load then stops every lane, and fifteen
       dense tokens need rows 15 to 134. The last seven wrap onto rows 0 to 6
       and overwrite the first token's unread entries, whose counts still match.
     - high
     - The slice stops taking blocks from its input buffer before allocation
       would reach the first row of the oldest live token, counting the blocks
       already between the buffer and allocation. Credits then stop, and so
       does ``act_ready``.
     - ``ring_full`` builds the case with a weight load and checks every pair.
   * - D2
     - The reset synchronizer's output falls at any point in a cycle. Falling
       300 ps before an edge, it resets the spine's registers at that edge while
       the global buffer, 400 ps away, still sees ``act_ready`` high and counts
       a beat that is lost. A slightly different moment breaks setup in the
       global buffer.
     - high
     - Two plain flip-flops follow the synchronizer, so the reset asserts and
       releases on clock edges, and ``act_ready`` and every synchronous reset
       come from the last one.
     - ``core_reset`` applies the reset at many phases against ``clk`` and
       checks that no taken beat is lost unnoticed.
   * - D3
     - The sticky bit lived in the ``hclk`` domain. An AHB reset before software
       read it cleared it, a core reset inside a longer AHB reset was never
       seen, and a two-cycle core reset could fall between two ``hclk`` edges.
     - medium
     - The flag is held in the ``clk`` domain, set by the core reset and cleared
       only by a handshaken write, and its level is synchronized into the
       status register.
     - ``ahb_reset`` and ``core_reset`` cover each of the three orders.
   * - S1
     - At 800 ps the configuration port is the long path. ``cfg_wdata[3]``
       into ``u_slice_3`` crossed the boundary with 62.6 ps at 888.8 ps, which
       leaves -26.2 ps at 800 ps, and inside the changed slice ``cfg_addr[4]``
       to the threshold flops closes only with a budget of 359 ps or less.
     - high
     - The configuration registers are placed midway between the west and
       east slices' pins, and the repair after the tree holds every slice
       input to its budget. The routed top delivers ``cfg_`` within 234 ps at
       all four slices, so ``cfg_`` gets 300 ps, and the slice closes
       ``cfg_addr[4]`` with 124.8 ps to spare at that budget.
     - ``make check-1250`` (slice budgets) and the grade's sign-off,
       ``runs/stonefish_zsd_1250_closure.rst``.
   * - S2
     - The entry banks' write clocks lead by 39 to 46 ps at FF to clear the
       SRAMs' 50 ps hold, which costs about 70 ps at SS on every SRAM input
       and leaves those inputs near zero at 800 ps. SLVT on those cones, or
       a later SRAM clock, would break hold.
     - medium
     - The SRAM clocks stay as at 888.8 ps, SLVT is kept off the cones into
       the SRAM inputs, and the hold cells at the entry-bank write pins are
       counted before routing. The grade slice routed with +80.6 ps into the
       entry banks and +17.4 ps of hold at FF, with 17 hold cells on their
       inputs.
     - The grade slice's sign-off, ``runs/zsd_slice_1250_closure.rst``.
   * - T1
     - With each pulse's fall written in ns before an edge, the sixth pulse of
       ``core_reset`` falls 850 ps before an edge that is 800 ps away, a delay
       of -50 ps, and the run stops. The rises of the second and seventh
       pulses move past another edge.
     - high
     - Each fall is a share of the period, so every pulse falls before the
       same edge at both periods, and every rise keeps its place within 1.3%
       of a cycle. The fifth pulse falls on the falling ``clk`` edge at
       800 ps, which nothing samples.
     - ``core_reset`` at 800 ps and 888.8 ps, seeds 1 to 24
   * - T2
     - Widths in ns cover more edges at 800 ps: the second pulse 7 in place
       of 6, and the seventh 15 in place of 14.
     - medium
     - Widths are multiples of the period. Every pulse covers the same edges
       at both periods (5 for the 0.3375 and 4.5 cycle pulse of ``ahb_reset``
       and ``ring_full``), and the shortest, 0.3375 of a cycle, still covers
       one.
     - ``core_reset``, ``ahb_reset`` and ``ring_full`` at 800 ps
   * - T3
     - A shorter period might leave fewer busy lanes at the reset edges, so
       that ``reset_edge_checks`` falls under 3.
     - low
     - No failing case. The traffic before each pulse is counted in cycles.
       Only the five even pulses can count, and all five counted in each of
       24 seeds at both periods.
     - ``core_reset``, seeds 1 to 24
   * - T4
     - The fourth pulse spans the status checks on ``hclk``, which must read
       ``CORE_IN_RESET`` and see four writes refused before the ``hclk`` side
       sees the core leave reset.
     - low
     - It stays 60 ns at any period. Its last refused write completes 14.0 ns
       before the ``hclk`` side sees the core running at both periods, and a
       width of 67.5 cycles would take 6 ns of that at 800 ps.
     - ``core_reset`` at 800 ps and 888.8 ps
   * - T5
     - The pulse of two cycles between two ``hclk`` edges, written as
       1.7776 ns, is 2.22 cycles at 800 ps and covers three edges after every
       second rising ``hclk`` edge.
     - medium
     - Its width is two periods, and it still starts 0.1 ns after an ``hclk``
       edge. At 800 ps it covers exactly two edges and ends 300 ps before the
       next rising ``hclk`` edge (122 ps at 888.8 ps).
     - ``core_reset`` at 800 ps and 888.8 ps
   * - T6
     - At 888.8 ps a share times the period might round to another ps than
       the old time and change the stimulus, a ``clk`` time might be left in
       ns, or an ``hclk`` time converted.
     - low
     - Every changed delay rounds to the old ps (the closest is 4.5 times
       0.8888 ns, 3999.6 ps against 4000 ps). Times left in ns are tied to
       ``hclk`` or to time zero.
     - Every run of both benches at 888.8 ps, logs compared with release
       1.1's (``runs/bench_periods.rst``)
   * - T7
     - The status checks go to every pulse wider than 40 ns, so above a
       period of 2.94 ns the seventh pulse gets them too.
     - low
     - No failing case at either grade, and the check is left as it was. At
       3.0 ns the seventh pulse passes them with 8 ns to spare.
     - ``core_reset`` at 3.0 ns, in the copy
   * - T8
     - The ECO's bench patch still calls the pulse with 0.3 ns before the
       edge and a 4.0 ns width, and the 1.25 GHz grade runs that copy.
     - low
     - At 800 ps that pulse falls 300 ps before an edge, covers five edges and
       runs. The patch is frozen and applies unchanged.
     - The grade's ``threshold`` runs
   * - M1
     - The spare rule was to be held by CI's floorplan check, but spares that
       go in after global placement are not in the database that CI checks,
       so the check would see no group and every cell out of reach.
       Utilization measured at the floorplan would also leave them out.
     - medium
     - The groups go in at the end of global placement, so the grade slice
       that CI places holds them and CI's floorplan check of that slice
       holds the rule. The grade's own ``check-spares`` holds both routed
       levels to it, and the spares' area counts in the utilization.
     - ``check-spares`` in ``make check-1250``, its case ``spares_in_halo``
       (a group moved into a macro's halo), CI's ``place-slice-1250``
   * - M2
     - Twelve groups on one row cannot reach a 198 x 55 um band within 25 um,
       since a point on the top edge and one on the foot need groups in two
       rows. A fixed count in the check would contradict the rule.
     - low
     - The script derives a staggered grid from the rule, and the check tests
       the reach and the named groups, not a count. The slice takes 20 groups
       (300 cells) and the spine 36 (540), more than the plan's 17 and 26,
       because the spine's groups keep out of the rows along the slices.
     - ``check-spares`` reports the farthest cell at each level
       (``runs/grade_spares.rst``)
   * - M3
     - The threshold's bench assumes a reset value of 0, so a model left at 0
       fails on the revised netlist, or a scoreboard that checks only pairs
       never tests the new value.
     - low
     - The metal revision's bench patch moves the model's reset value to 8
       and the checks that relied on 0, and adds a stalled list that an
       unwritten threshold keeps on one lane, writes around core resets and
       an ``ID`` read after every reset. The review's 12-entry case cannot
       occur, because a granted steal plans at least 8 entries past the
       boundary, so the case that 8 withholds and 0 grants is a 24-entry list
       with ``N = 8``. From the top a write cannot reach a slice in the cycle
       of its reset, so the nearest cases are driven.
     - The metal revision's ``threshold`` run on the RTL and the netlists
       (sign-off of ``zsd_slice_1250_metal``), failing on the base's RTL
       (``runs/metal_bench.rst``)
   * - C1
     - The released bump rule (rows 35 um apart about the centre line, pads
       8 um inside the die) gives five rows on the compact top's 223 um die.
       The south weight-bank row (y 4.3 to 46.3 um) is then 37 um from the
       only row that reaches it and fed from one side, with 55 bumps a net in
       place of 77. That costs an estimated 4 mV on ``VDD`` and 12 mV on
       ``VSS``, against about 2 mV left under the top's 2.25% share.
     - high
     - The compact top has its own bump table
       (``flow/stonefish_zsd_1250_compact/bumps.tcl``): the outer rows 9 um
       inside the die and as many rows between them as keep them at most
       35 um apart, seven rows 34.17 um apart. The script stops if a bank row
       of any slice does not lie between two rows.
     - Sign-off ``ir`` of the compact top with its own table and with the
       released rule's (``runs/stonefish_zsd_1250_compact_floorplan.rst``)
   * - C2
     - A top goal of 85,000 um2 would leave less than one 0.432 um snap step
       of the east slices over the plan's top, so a slice 2 um2 larger at
       synthesis would fail the top while the slice passed.
     - high
     - The slice's outline is derived once from the first synthesis and kept
       (``flow/zsd_slice_1250_compact/outline.mk``), and the top's goal is
       derived from the slice's through the top's outline rule (85,300 um2).
     - Sign-off ``goals`` at both compact levels: 16,755 and 85,072 um2
   * - C3
     - The grades' targets check holds the slice's start at 48 to 52%, and a
       check of 60% or more would pass a 65% slice that the plan rejects as
       unroutable.
     - medium
     - The compact levels' targets check holds the start at 58 to 62%, the
       die ratio at 1.9 to 2.1 and the channels at 12 um or less.
     - ``make check-compact`` and its cases ``targets_start_utilization``,
       ``targets_die_ratio`` and ``targets_channel_width``
   * - C4
     - Centred under the ``in_`` pins on the compact slice, entry bank 0
       covers the whole mouth of the channel between lanes 2 and 3 (278 bank
       pins, with only M5 and M6 above them), and the strip between the entry
       banks and the pins narrows to about 6 um.
     - medium
     - The entry group is centred on the gap between lanes 3 and 4, and
       ``macros.tcl`` stops if an entry bank covers a channel's mouth. Global
       route then showed the grade's arrangement of the group (two facing
       pairs, back to back over the gap) congesting the entry channels, so
       the pairs stand back to back at the ends and face each other across a
       channel over the gap, 0.9 um east of its centre so that detailed
       routing closes.
     - Placed and global-routed slice record with the congestion map of the
       strip (``runs/zsd_slice_1250_compact_floorplan.rst``)

   * - P1
     - The grade's tree hooks give each SRAM clock pin a buffer of its own on
       the ungated tree, for its lead. Kept as they are, a memory clock gate
       would drive nothing and the power would stay at 73 mW. Left to the
       tree builder as an ordinary sink, the gate would put its pin about
       80 ps behind the registers at FF in place of 39 to 46 ps ahead, and
       some 300 entry-bank inputs a slice would fall from +17 ps of hold to
       between -55 and -100 ps.
     - high
     - ``flow/zsd_slice_1250_lp/tree_prepare.tcl`` takes the sixteen gates'
       clock inputs off ``clk`` before the tree, and ``tree_repair.tcl``
       feeds each gate from a lead buffer hung where the compact slice hangs
       its SRAM's own, moved up the tree while the pin's inputs have under
       15 ps of hold. The plan put the gate itself in the buffer's place. The
       first slice built that way missed sign-off's port skew (49 ps against
       40 ps), because the gate's 5.9 fF clock pin slowed the subtrees of the
       nets that took one, so the buffer stays in front of the gate.
     - The tree log, which lists all sixteen pins with their gate, buffer,
       level and input hold; sign-off ``slack`` at FF and ``clocks`` of
       ``zsd_slice_1250_lp`` (``runs/zsd_slice_1250_lp_closure.rst``)
   * - P2
     - The wrapper's ``ICGx1`` on a 25 fF SRAM clock pin gives about 229 ps
       of slew at TT, against sign-off's 60 ps at clock pins, and 186 ps of
       delay at SS. Its enable is then checked about 190 ps before the port
       enable at the macro, still about 65 ps before with a strong gate, and
       ``bank_read[b]``, which carries 7.6 of the 10.8 mW, is decided late in
       its cycle across the slice.
     - high
     - Each memory gate is an ``ICGx8DC`` (25 to 28 ps at TT on the routed
       slice). The enables had at least 161 ps of setup at the macros of the
       routed compact slice, so every gate, ``bank_read[b]``'s too, takes the
       port's own enable, and no covering enable is needed.
     - Placed timing with the gate enables as a path class of their own
       (least 186.7 ps with ideal clocks, 47.6 ps after the tree); sign-off
       ``electrical`` and ``slack``; ``make check-lp-gates``, the bench on
       the RTL with an assertion at every SRAM that its clock rises exactly
       in the cycles of its port's enable, seen failing on
       ``tests/cases/lp_read_gate_miss.patch`` (``make check-lp-gates-case``)
   * - P3
     - A top goal of 285 mW (four slices at 63 mW and the compact spine's
       32.7 mW) fails at slices of 62.8 mW and a spine of 34.1 mW, because
       the spine has read 32.7 to 35.5 mW for the same RTL. A ``macro_mw``
       top-up is added to every instance of a macro, so 0.1 mW short in one
       weight bank adds 0.8 mW to the slice.
     - medium
     - The goals are 63.5 mW a slice and 290 mW at the top. Each SRAM is held
       to 3 mW from the power report, with any top-up inside the goal; none
       is needed.
     - Sign-off ``goals`` of both low-power levels; the targets check of
       ``make check-lp``, which lists each SRAM against 3 mW
   * - P4
     - Gated on a lane's valid, the spine's egress register would keep a
       lane's last pair in ``mac_value`` after the slice's own register
       loads zero, so the MAC array would add it every cycle, and it would
       miss the first reset edge. It loads in 87 to 100% of cycles, so a gate
       would save at most about 13% of its clock power.
     - medium
     - The egress register stays ungated, since it loads in about 88% of the
       workload's cycles. The two register groups that are gated (the input
       buffer's entries and the slot fields written at an allocation) are
       clocked in every cycle and loaded in about one in nine, and their
       gates open in every core reset cycle as well.
     - ``runs/zsd_slice_1250_lp_power.rst``; the bench's idle-lane and reset
       runs on the netlists (sign-off ``gatesim``); the four-state reset
       simulation of ``make check-lp``
   * - P5
     - Nothing tests that the memory gates stay closed in shift: equivalence
       compares only with ``scan_en`` low, the bench never raises it, and
       sign-off sets aside mutants that show only in scan mode.
     - low
     - The scan shift simulation of the low-power levels asserts that no
       SRAM clock pin rises while ``scan_en`` is high.
     - ``make check-lp`` scan check, seen failing on a netlist whose gates
       lose the ``scan_en`` term (``make check-lp-cases``)

Cases that were suspected and not shown are left to the design and are tested
where they can be: a core reset between a token's two beats (``core_reset``),
``act_last`` held at 0 (``regs``, through ``PROTO_ERR``), an AHB reset during a
handshake (``ahb_reset``), the spine's horizontal routing capacity and the M7
room beside the egress wires (top global route), hold buffers for the SRAM
inputs (slice clock tree run), and the balance of the clock trunk between the
slice clock pins and the spine's registers (flat timing).

Mutants
-------

The mutant check of sign-off draws 30 mutants over the RTL of a level and 20
more in its control logic. Every mutant that survived the testbench on the
frozen RTL is listed below. Either a testbench run now catches it, or it
cannot change anything seen at the ports or registers of the interface, for
the reason given. The design was not changed for any of them. With the
testbench of commit ce8c771, ``signoff run --only mutants`` catches 29 of 30
mutants and 17 of 20 in control logic in the slice (27 of 30 and 16 of 20
before), and 27 of 30 and 20 of 20 at the top (25 of 30 and 20 of 20 before,
on the same RTL).
The release 1.6 run gives sign-off's figures of all twelve levels with the
bench of that release (``runs/release_1.6.rst``): every 800 ps slice catches
29 of 30 and 17 of 20, one more than before, by the ``claim_push`` episodes
at the end of ``steal``; the other levels keep their figures. The release 1.7
run, with the spine's reset repair and its episodes at the end of
``core_reset`` and ``ahb_reset``, gave the same figures on the eight levels
that it signed off: 29 of 30 and 17 of 20 at each slice, 28 of 30 and 20 of 20
at the ECO, metal and compact tops and 27 of 30 and 20 of 20 at the low-power
top (``runs/release_1.7.rst``).

.. list-table::
   :header-rows: 1
   :widths: 25 8 40 27

   * - mutant
     - level
     - effect
     - outcome
   * - ``zsd_oldest_select`` in the ring head of ``zsd_slot_table``: slot 8
       not beaten by slot 11, slot 9 not beaten by slots 0 to 6, slot 2 not
       beaten by slot 6
     - slice, top
     - Two slots are taken as the oldest token, and the ring head becomes the
       OR of their first rows. That lies past the true head, so the slice
       takes rows over the oldest token's unread entries.
     - Caught by ``ring_full``. In sixteen episodes, each from a core reset,
       every slot of every slice holds the oldest token once, with the next
       oldest three or four slots away, and the ring is filled while weight
       writes hold every lane.
   * - ``zsd_lane``: the snoop of row writes stuck at 1 in lane 1
     - slice
     - A lane holding a token that is still written takes the count and
       close flag of the staging half written last, also in cycles without a
       row write. When that half holds a closed token's last row, the lane
       ends the list at that token's count and reads rows never written.
     - Caught by ``zeros``: lists claimed while still written on every lane,
       with the token's first row in both halves of the staging window.
   * - ``zsd_reset_sync``: ``functional_mode`` stuck at 1 in the core's
       synchronizer
     - top
     - With ``test_mode`` at 1 the core enters reset two edges after the pin
       falls instead of at once.
     - Caught by ``core_reset``, which checks that ``act_ready`` falls with
       the pin while ``test_mode`` is 1.
   * - ``zsd_staging``: ``end_position == p`` inverted for one entry of
       ``window_end``
     - slice
     - The stored end flag is set on the wrong entries.
     - Cannot be seen. The flag is written to the entry banks, but a lane
       keeps only 15 bits of each entry, so no port depends on it. It is
       checked by the slice's assertion on every closing row, which the
       mutant check leaves out.
   * - ``zsd_lane``: the reset term of the egress gate's enable stuck at 1
     - slice
     - The egress gate never closes, so the egress register loads zero in
       every idle cycle.
     - Cannot be seen. The gate closes only in the second cycle after a
       lane's last pair, and the register has loaded zero in the cycle
       before, so it already holds zero whenever the gate is closed. Only
       the power changes.
   * - ``zsd_lane``: ``egress_busy`` reset to 1
     - top
     - The egress gate stays open for the first cycle after a reset.
     - Cannot be seen. ``issue_valid`` is 0 in that cycle, so the register
       loads the zero that the reset already left in it.
   * - ``zsd_slice``: ``weight_write`` not reset
     - slice
     - The register follows ``wgt_valid`` while the slice's reset register is
       set.
     - Cannot be seen. At the top the spine's weight register and the
       slice's reset register load from the same synchronized reset at the
       same edge, so ``wgt_valid`` is 0 in every cycle in which the slice's
       reset register is set. At the slice's own ports the only difference
       is a weight write in the slice's first edge after reset, into a bank
       whose contents the interface declares lost at every core reset.
   * - ``zsd_claim_queue``: ``5'(i) == count`` inverted for the last place
       (``i = 15``)
     - slice
     - The queue's last place is written on pushes at other counts, and not
       on a push at count 15 without a claim.
     - Cannot be seen. After such a push sixteen tokens would wait, so every
       slot waits and no lane holds a list. Every lane is then ready and the
       head, allocated fifteen tokens earlier, has its first row written, so
       a claim is made in that cycle. The count never passes 15, and the last
       place is never read.
   * - ``zsd_slice_input``: bit 4 of ``rows_after`` stuck at 1 in
       ``rows_after <= 127``
     - top
     - Changes the input of the ring-full compare.
     - Cannot be seen. ``rows_after`` is at most 130, and the compare holds
       exactly when its bit 7 is 0, whatever bit 4 is. The proof of this did
       not finish at the top.
   * - ``zsd_steal_arbiter``: bit 1 of a lane's remaining word count inverted
     - top
     - The search for the longest list may pick a shorter one (four words
       compare as six). The candidate still needs four words, because bits
       5 to 2 are unchanged, and the split is planned from the chosen list's
       own pointer and limit.
     - Cannot be seen. Every entry still issues exactly once. Only the lane
       and cycle of pairs change, which the interface leaves free.
   * - ``zsd_slice_config``: bit 0 or 1 of ``STEAL_THRESHOLD`` inverted or
       stuck, on the slice with the threshold
     - slice
     - The threshold in force differs from the one written by 1 to 3.
     - Survives, and is listed as a miss of the ``threshold`` runs. The
       interface fixes the threshold's outcome at the ports only for
       thresholds 0 to 4, which behave as the slice without the register,
       for the one-lane bound of ``max(T, 4) + 8`` nonzero channels, for a
       lone dense token either side of 107 and 108, and from 120 on. No
       change in bits 0 and 1 carries a threshold across 107 and 108, and a
       granted steal always plans at least 8 entries (the candidate needs
       four whole words), so 0 to 7 behave alike. The mutant could show only
       through the one-lane bound, for a token of exactly ``max(T, 4) + 8``
       nonzero channels planned before its lane has read a word of it.
   * - ``zsd_claim_queue``: bit 1 of ``count`` inverted in
       ``5'(i + 1) == count``, in the 1.25 GHz grade's draw
     - slice
     - A token pushed in the cycle of a claim is written to another place
       of the queue than the one after the last waiting token, so the head
       can take a stale entry and a token can be lost.
     - Caught by sign-off's own mutant check since release 1.6. The
       ``claim_push`` run drives a push in the cycle of a claim at queue
       depths 1 to 13, and the mutant's lost token hangs it in the episodes
       with stealing on (``runs/claim_queue_run.rst``). It stood in the
       testbench but in no run list, because sign-off takes at most twelve
       runs a bench and the grade's and the ECO's lists have twelve, so
       sign-off counted the mutant as a survivor at 800 ps (28 of 30). Its
       stimulus and checks now run at the end of ``steal``, after
       ``steal``'s own checks and a quiet bus (``wait_quiet``), in the bench
       of every level, so sign-off's ``steal`` run catches it; ``steal``
       keeps every check it had. The README's mutant table gives the
       figures of every level.

On the slice with the threshold (the RTL under ``rtl/`` with the patch of
``eco/`` applied, and the bench with the ``threshold`` and
``threshold_traffic`` runs), the mutant check of the usual draw catches 29 of
30 and 17 of 20, with the same survivors as the frozen slice. Its one mutant
of the new logic, the threshold's write enable inverted, is caught by
``threshold_traffic``. A second draw (``--seed 2``) catches 26 of 30 and 18 of
20 after the two ``zeros`` passes of commit af9a5db, which catch a lane given a
steal while its list is still written and a token closed early in slot 15. Its
survivors are the threshold's bit 1 (row above), two more terms of an egress
gate's enable and the half of the stored end flag (which change nothing seen,
as the rows above explain), the queue's last place written on every claim
(never read, as above), and one window entry written in cycles without a
block. That entry lies at or past the write pointer, so the next block writes
it again before any lane may read it.

On the low-power derivative (``eco/lp_1250.patch`` on the metal revision),
the slice's draw left survivors of the kinds above (a staging window end, an
egress gate's reset term and ``weight_write``'s reset, and before release 1.6
the claim queue's place). The top's draw left three:

- ``rows_after`` (row above).
- A compaction step's distance bit inverted on the select of
  ``step_distance`` (``zsd_compact.sv``, the distance a channel keeps when it
  stays in place): bit 2 of channel 10's distance in the third step's result
  (sign-off's survivor 4, ``step_distance[170]`` inverted in ``if
  (from_above)``, 170 = 2 x 64 + 10 x 4 + 2, on the input of the channel
  that stays).
  Cannot be seen. The crossbar moves each nonzero channel down in four steps
  of 1, 2, 4 and 8 places, and step ``s`` reads only bit ``s`` of each
  distance. The third step's result feeds only the fourth step, which reads
  bit 3, so bit 2 is never read again and no output of the crossbar changes.
  ``make -f Makefile -f checks.mk check-mutant-proofs`` proves the mutant's
  crossbar equal to the crossbar as written for every input (eqcheck,
  EQUIVALENT); its case, bit 3 at the same place, which the fourth step
  reads, is not proved and fails as it must (``check-mutant-proofs-case``).
  Both run in ``make check-lp`` and ``make check-lp-cases``. An earlier probe
  inverted bit 2 after the second step, which the third step reads; that is
  another mutant and every run but ``latency`` caught it.
- ``ce_in`` of lane 4's weight bank in slice 2 stuck at 1. The bank is then
  read in every cycle, and the lane takes the row only when it issues, so
  nothing at the ports changes, and the clock gate, whose enable stays the
  port's, gives its edges as before. ``make
  check-lp-gates`` catches it, since its assertion sees the port enable high
  in cycles in which the gate, which keeps the port's own enable, gives no
  clock edge (``runs/stonefish_zsd_1250_lp_closure.rst``). Sign-off's bench
  cannot carry that assertion. It is bound into the SRAM wrappers, and
  sign-off's design check refuses a bench that reaches inside the design:
  run on the low-power top's description with ``tests/memory_gates_bind.sv``
  added to the bench's files (``signoff run --only design``, sign-off 1.6d),
  it failed with "fail bench/inside: 3 places where the bench reaches inside
  the design", naming the three ``bind`` lines (into ``zsd_entry_bank``
  twice and ``zsd_weight_bank``). The ports show nothing of the mutant, so no run of sign-off's bench can catch
  it, and sign-off keeps counting it as a survivor.
