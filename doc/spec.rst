Stonefish-ZSD specification
===========================

Stonefish-ZSD is the zero-skip dispatcher of one compute tile of an inference
accelerator. It sits between the tile's global buffer and its 256-MAC INT8
array, takes activation tokens of 128 INT8 channels, drops the zero channels,
and hands each nonzero value with its weight row to a dispatch lane, so the
MAC array spends no cycle on a zero. The accelerator carries 48 copies, one per
tile. The design is built in ASAP7 for a core clock of 1.125 GHz (888.8 ps).

What is seen at the ports and registers is specified in the Stonefish-ZSD
interface document, which wins wherever the two seem to differ.

Levels
------

The top level ``stonefish_zsd`` holds the spine and four hardened copies of
the slice ``zsd_slice``. The spine is the top's own logic, not a level of its
own.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instance
     - place on the die
     - orientation
   * - top
     - ``stonefish_zsd``
     - one
     - whole die
     - R0
   * - slice
     - ``zsd_slice``
     - ``u_slice_0``, ``u_slice_1``
     - south-west, south-east
     - R0
   * - slice
     - ``zsd_slice``
     - ``u_slice_2``, ``u_slice_3``
     - north-west, north-east
     - MX

The spine registers the activation beats, deals each token to one slice,
broadcasts weight rows, registers the 2,432-bit egress to the MAC array and
holds the AHB-Lite register file. A slice does the zero skipping proper. It
finds the nonzero channels, packs them into lists, and drains the lists
through its dispatch lanes.

The number of lanes in a slice is the parameter ``LANES``. It was planned at
8, and after synthesis at 7, 8 and 9 lanes it stays at 8, which came nearest
the plan's 23,000 placed cells a slice (``runs/lanes.rst``). Every figure in
this document is for ``LANES = 8``, except in the section on sizing with
``LANES``.

The spine was planned at about 14,000 cells, and the specification's ceiling
of 28,000 is twice that. The plan is corrected here to about 22,000 cells
synthesized, because the function needs them. Each slice's deal buffer holds
three 512-bit beats with their tags and block masks, so the four deal buffers
alone hold 6,312 registers, and the spine synthesizes to
21,710 cells (top sign-off of release 1.0). The ceiling stays as it is.

Data flow
---------

Ingress and dealing
~~~~~~~~~~~~~~~~~~~

A token arrives as two 512-bit beats on ``act_``, channels 0 to 63 first. The
spine registers each beat and forms one presence bit for each 16-channel
block. This is the first level of the two-level bitmap of the G3DMA paper (an
energy-efficient 3D-stacked accelerator for deep GNN inference, section 3.1).
The spine then deals the whole token to one slice, block by block, over that
slice's 128-bit link.

The slice for the next token is chosen a cycle ahead, round robin among the
slices whose deal buffer has room for a whole token, so both the choice and
``act_ready`` come from registers. Each slice has its own deal buffer of three
beats. Two entries are reserved when a token's first beat is dealt there, and
one is given back if that beat turns out empty, so a second beat never waits.
``act_ready`` falls only when no deal buffer has room for a token.

The link register takes the present blocks of the buffer's oldest beat, lowest
first, one a cycle. A block travels only against a credit. The spine starts
with eight credits for each slice, one for each block of the slice's input
buffer, and the slice returns one on ``in_credit`` for each block it moves
out.

Empty blocks are not sent, with one exception. The token's last block (block
7) always goes, because it closes the token in the slice. A link therefore
spends no cycle on any other empty block, and a token whose leading blocks are
empty still meets the latency bound.

Zero detect and compaction
~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice compares the 16 values of a block against zero. The result is the
position bitmap, the second level of the bitmap, and a block that turns out
empty is dropped here. The bitmap's exclusive prefix sum gives each nonzero
channel its offset among the block's entries, in the manner of the decoder in the
G3DMA paper (section 4.2). The offsets steer a 16-lane compaction crossbar.

Each nonzero channel becomes one 16-bit entry.

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - value
     - 8
   * - channel index
     - 7
   * - end flag
     - 1

The crossbar places a block's entries into a 32-entry staging window at the
token's write pointer. The window holds two rows, because a block of up to 16
entries can start anywhere in a row. One row of 16 entries is written every
cycle, as one 64-bit word in each of the four entry banks, so each token's list
is striped across all four banks. When the token closes, the row that holds
its newest entry is written once more with the end flag set on that entry.

The write pointer adds the block's popcount in every cycle, because the blocks
of a token arrive back to back. This add must close in one cycle.

Token slots and the entry ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slice keeps 16 token slots. A slot holds the token's tag, weight tile, first
row, written count, issued count and a closed flag. Rows are allocated from a
ring of 128, and every token starts on a new row. A token with no nonzero
channel takes a slot but no row.

Rows are freed in token order, so an old token holds the head of the ring
while younger tokens finish around it. The slice stops taking blocks out of
its input buffer before allocation would reach the first row of the oldest
live token, counting the blocks already on their way from the buffer to
allocation. Credits then stop, and ``act_ready`` falls at the top.

Dispatch lanes and stealing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the eight lanes takes the oldest token that no lane has claimed and
reads its list four entries (one word) at a time. Reads go through a bank-read
arbiter that serves four reads a cycle, which is twice what eight lanes issuing
one pair a cycle need. A lane claims its next token once its current token is
closed and the lane holds that token's last word, so it issues without a gap
between tokens.

A lane never reads past its token's written count. It ends a list when the slot
is closed and its read pointer reaches the written count or the end of its
range. Control never waits on the stored end flag, which is kept and checked by
an assertion only. A read of a word in the cycle it is written returns the old
data. That is harmless, because the written count covers only entries that are
already stored.

When a lane is idle and no token is waiting, the steal arbiter gives it part
of the longest remaining list among closed tokens, as in the load-balancing
unit of the IR-GCN paper (a binary GCN inference accelerator, sections 2.4 and
3.3). The rules below keep every entry issued exactly once.

* One steal is granted a cycle, to the lowest-numbered idle lane.
* The split falls on a word boundary past the victim's read pointer after this
  cycle's read. The thief takes the upper half, and the victim's range end is
  cut in the same cycle.
* A list with fewer than two words past that pointer is not stolen from.
* Nor is a list stolen from unless it holds more entries past that pointer
  than the slice's steal threshold, which a core reset returns to its reset
  value (0, or 8 in the metal revision).

The thief's pairs carry the victim's slot, so the MAC array sees no difference.

Each lane has its own weight bank, read at ``{tile, channel index}``, and issues
one pair a cycle. Because every lane holds both tiles, any lane can serve any
token of its slice.

Egress and done
~~~~~~~~~~~~~~~

A lane's egress field is 76 bits (value 8, weight row 64, slot 4). Eight
lanes make 608 bits a slice and 2,432 at the top. A lane with value 0 issues
nothing, because zero detect never passes a zero value. An idle lane's egress
register is loaded with zero once before its clock gate closes, and it is
cleared during reset.

A token is complete when its slot is closed and its issued count equals its
written count, however many lanes shared it. A token with no nonzero channel
completes when it closes. Each slot has a pending-done bit, and the done port
reports one slot a cycle, oldest first, with the slot and the 8-bit tag. The
slot and its rows are freed when the report leaves.

Weight rows
~~~~~~~~~~~

The spine broadcasts each weight row to all 32 lane banks at once. The weight
banks are single-port, so a write takes the port of every lane for that cycle
and every lane loses one issue cycle. A row costs up to 32 pairs, and a
128-row tile loaded during full traffic costs up to 4,096. Software loads one
tile between layers while tokens use the other. A weight write counts as
contention, so latency and rate are measured with no write in flight.

One token, step by step
~~~~~~~~~~~~~~~~~~~~~~~

Take a token with tag 0x2A and weight tile 1 whose only nonzero channels are
3 (value 5), 7 (value -2), 18 (12), 21 (-7), 25 (9), 30 (1) and 70 (-3). The
spine deals it to slice 2.

.. list-table::
   :header-rows: 1

   * - block
     - channels
     - nonzero
     - sent
     - position bitmap
     - entries
   * - 0
     - 0 to 15
     - 3, 7
     - yes
     - 0x0088
     - 0 and 1
   * - 1
     - 16 to 31
     - 18, 21, 25, 30
     - yes
     - 0x4224
     - 2 to 5
   * - 2, 3
     - 32 to 63
     - none
     - no
     -
     -
   * - 4
     - 64 to 79
     - 70
     - yes
     - 0x0040
     - 6
   * - 5, 6
     - 80 to 111
     - none
     - no
     -
     -
   * - 7
     - 112 to 127
     - none
     - yes, as the last block
     - 0x0000
     -

The first beat is accepted at edge 0 and the spine finds blocks 0 and 1
present. Block 0 crosses the link and reaches zero detect, which gives
popcount 2. The prefix sum gives channel 3 offset 0 and channel 7 offset 1,
and the crossbar puts both at the start of the token's first row. That row is
written at edge 7, and the slot shows a written count of 2.

Block 1 follows in the next cycle. With the write pointer at 2, its four
entries go to positions 2 to 5. Blocks 2 and 3 are never sent. Block 4 comes
from the second beat and adds entry 6. Block 7 is sent empty, is dropped at
zero detect and closes the token with a written count of 7. The row is then
written again with the end flag on entry 6. The list now sits in one row, with
entries 0 to 3 in one entry bank and entries 4 to 6 in the next.

Say lane 3 is the idle lane that claims the slot at edge 8. It reads the first
word and looks up ``{1, 3}`` in its weight bank. The first pair (value 5, weight row 3 of tile 1,
the slot's number) leaves the slice at edge 11 and the top at edge 12, on top
lane 19 (``8 * 2 + 3``). The other six pairs follow on lane 3 in list order.
Even if other lanes are idle, none may steal from this list, because once lane
3 has made its first read at most one word lies past its read pointer. Once the seventh pair is issued, the
issued count equals the written count, the pending-done bit is set, and slice
2 reports the slot with tag 0x2A within 16 cycles. The slot and its row are
then free.

Had blocks 0 and 1 been empty too, the first block sent would have been
block 4 from the second beat, and the first pair would have left at edge 13.

Pipeline and latency
--------------------

Latency is counted in ``clk`` edges from the edge that accepts a token's first
beat at ``act_`` to the edge that puts its first pair on ``mac_``. The
specification's bound is 14, with no other traffic and no weight write.

.. list-table::
   :header-rows: 1

   * - edge
     - level
     - stage
   * - 0
     - spine
     - ingress register, with the slice chosen a cycle before
   * - 1
     - spine
     - block presence, deal buffer written
   * - 2
     - spine
     - link register toward the slice
   * - 3
     - slice
     - input register
   * - 4
     - slice
     - zero detect, position bitmap and popcount
   * - 5
     - slice
     - prefix-sum offsets
   * - 6
     - slice
     - crossbar into the staging window
   * - 7
     - slice
     - row written to the entry banks, slot visible to the lanes
   * - 8
     - slice
     - lane claims the slot and issues the entry-bank read
   * - 9
     - slice
     - entry word in the lane buffer
   * - 10
     - slice
     - weight-bank read issued
   * - 11
     - slice
     - egress register
   * - 12
     - spine
     - egress register

The weight bank's address comes from the lane buffer through logic, with no
register of its own. A token whose first nonzero channel lies in the second
beat reaches the egress one edge later, at edge 13. The margin is therefore
one cycle (888.8 ps), and a stage added for placed timing must be paid for
elsewhere in the table. The bench's latency run measures both cases and
reports 13 cycles (``runs/signoff.csv``).

Entry-bank read, steal and weight-bank read form the path from edge 8 to edge
11. It runs macro to macro toward the spine edge of the slice, so each of its
three cycles begins or ends at a macro. The macros' views give 218 ps from
clock to data and 50 ps of setup, 240 ps and 55 ps with the 10% derate that a
typical-only view carries. The table below is an estimate for that reason.

.. list-table::
   :header-rows: 1

   * - cycle
     - from
     - to
     - left for logic and wire (estimate)
   * - 8 to 9
     - entry bank
     - lane buffer
     - 624 ps less the register's setup
   * - 9 to 10
     - lane buffer
     - weight bank
     - 809 ps less the register's clock to output
   * - 10 to 11
     - weight bank
     - slice egress register
     - 624 ps less the register's setup

These come from the 888.8 ps period less 25 ps of setup uncertainty and the
macro's own figure. After the slice's clock tree, with the SRAMs clocked as the
registers, the paths into the SRAMs had at least 164 ps of setup slack and
those out of them 390 ps. That slack pays for the SRAM clock lead described
under clocks and resets. The entry banks' address paths from the bank-read
arbiter kept only 0 to 8 ps with a led read clock, so those clocks stay at the
leaves (``runs/zsd_slice_route.rst``). These figures are estimates too.

Issue rate
----------

The spine takes one 512-bit beat a cycle, which is half a token. At 50% density
a token has 64 nonzero channels on average, so the top receives 32 nonzero
channels a cycle. Four slices each accept one block of 16 channels a cycle
and issue eight pairs a cycle, so at 50% density neither side of a slice
waits. A token reaches each slice every eight cycles on average, and each lane
spends 64 cycles on one token, so eight lanes keep pace.

.. list-table::
   :header-rows: 1

   * - figure
     - arithmetic
     - value
   * - pairs a cycle at the top, ideal
     - 4 slices x 8 lanes
     - 32
   * - pairs in 1,000 cycles, ideal
     - 32 x 1,000
     - 32,000
   * - pairs in 1,000 cycles, the specification's goal
     - 90% of 32,000
     - 28,800
   * - allowance for losses
     - 32,000 - 28,800
     - 3,200 (10%)
   * - entry-bank reads needed a cycle in a slice
     - 8 lanes / 4 entries a word
     - 2 of 4
   * - token slots held in a slice
     - 71 to 86 cycles a token / 8 cycles
     - 9 to 11 of 16
   * - entry rows held in a slice
     - 11 tokens x 4 rows
     - about 44 of 128

A token holds its slot from allocation (edge 4) through its 64 pairs to its
report, which comes 1 to 16 cycles after the last pair. That gives the 71 to 86
cycles in the table. The 10% allowance covers tokens that differ from the mean
density, the word granularity of steals and the cycles that a thief waits for
its first word.

The reference model (``model/zsd_model.py``) gives 8,000 pairs in 1,000 cycles
for a slice, 32,000 at the top, with stealing on or off. Its tokens all hold
exactly 64 nonzero channels, so it shows that the pipeline keeps pace but does
not exercise the allowance. The bench's workload run measures 31,934 pairs in
1,000 cycles at the top (``runs/signoff.csv``).

Memories
--------

Both memories are the kit's fake SRAMs, used through wrappers. Their pins are
all on one vertical edge on M4, and they block M1 to M4. Both have typical
views only, so every timing figure through them is an estimate and carries the
10% derate.

.. list-table::
   :header-rows: 1

   * - memory
     - wrapper
     - macro
     - size (um)
     - area (um2)
     - per slice
     - contents
   * - entry bank
     - ``zsd_entry_bank``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 281
     - 4
     - 128 rows of four entries, one write and one read port
   * - weight bank
     - ``zsd_weight_bank``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 702
     - 8
     - two tiles of 128 channels, eight INT8 weights a row, one port

A slice holds 32 Kbit of entries (2,048 entries, enough for 16 dense tokens)
and 128 Kbit of weights. The die holds 48 macros. Every lane's weight bank
holds the same rows, so the 32 copies cost area but let any lane serve any
token without a shared read port.

The macros need 50 ps of hold on every input (55 ps with the derate), an
estimate from the typical views. A slice has 1,168 such inputs.

.. list-table::
   :header-rows: 1

   * - macro
     - inputs each
     - count
     - inputs
   * - ``fakeram_256x64``
     - 74 (address 8, enables 2, data 64)
     - 8
     - 592
   * - ``fakeregfile_128x64``
     - 144 (addresses 14, enables 2, data 64, mask 64)
     - 4
     - 576

The routed slice meets that hold mostly by clocking the SRAMs ahead of the
registers, as described under clocks and resets. Hold cells remain on 52 SRAM
inputs (``runs/zsd_slice_route.rst``).

Floorplan
---------

The spine runs east to west across the middle of the die. The south pair of
slices sits below it in R0 and the north pair above it in MX, so all four face
the spine with their pins, and the pin order along x is the same in all four.
Ingress and weights enter on the south edge and cross the south slices on M7.
The egress leaves on the north edge and crosses the north slices on M7.
AHB-Lite enters on M4 at the spine's west end, where the register file sits.

Inside a slice (drawn in R0, spine edge north), the eight weight banks stand in
a row along the south edge as four facing pairs, pins inward across an 8 um
channel, lanes 0 to 7 from west to east. The four entry banks form two facing
pairs in the middle of the logic band, under the ``in_`` pins. The input
buffer, zero detect, prefix sum, crossbar and staging sit between the entry
banks and the north edge. Token slots, lane control and the steal arbiter sit
beside the entry banks. Each lane's buffer, issue logic and egress register
sit above its weight bank, under its ``out_`` pins.

Each macro stands on the site and row grid and is then raised by whole rows
until its M4 pins lie on the M4 tracks, six rows for the weight banks and
seven for the entry banks. Where two macros stand back to back, the east one
moves east by whole sites until their obstructions are 72 nm apart. Without
these moves the router found no access to 1,730 SRAM pins
(``runs/zsd_slice_route.rst``). The routed slice places its macros as follows.

.. list-table::
   :header-rows: 1

   * - macros
     - lower left x (um)
     - y (um)
     - orientation
   * - weight banks of lanes 0 to 3
     - 0, 24.732, 41.526, 66.204
     - 2.16
     - MY, R0, MY, R0
   * - weight banks of lanes 4 to 7
     - 114.858, 139.59, 156.384, 181.062
     - 2.16
     - MY, R0, MY, R0
   * - entry banks 0 to 3
     - 64.962, 81.324, 89.802, 106.056
     - 56.16
     - MY, R0, MY, R0

The pins are on M5, all on the north edge, from west to east in this order:

#. ``out_`` lanes 0 to 3
#. ``cfg_``
#. ``in_``
#. ``clk`` and ``rst_n``
#. ``scan_``
#. ``wgt_``
#. done (``out_done_valid``, ``out_done_slot``, ``out_done_tag``)
#. ``out_`` lanes 4 to 7

The slice's height is a multiple of two rows (0.54 um), and its M6 supply
straps are symmetric about its horizontal centre line, so one abstract fits
both R0 and MX.

Slice outline
~~~~~~~~~~~~~

Utilization here is standard-cell and macro area over core area, measured from
the synthesized netlist at the floorplan. The plan sized the core from an
estimate of 23,000 cells at 0.16 um2 each. The outline was then set at 50%
utilization from the first synthesis, on the RTL of commit 9692a7c
(``runs/zsd_slice_place.rst``).

.. list-table::
   :header-rows: 1

   * - item
     - plan's estimate
     - first synthesis
   * - standard cells
     - 3,680 um2
     - 3,042 um2
   * - macros (8 x 16.72 x 42.0 + 4 x 8.36 x 33.6)
     - 6,742 um2
     - 6,741 um2
   * - core at 50%
     - 20,844 um2
     - 19,566 um2
   * - core near 2:1
     - 205.2 x 102.06 um
     - 197.802 x 98.82 um

The core is 3,663 sites wide and 366 rows high, an even number of rows, which
gives 19,547 um2 at an aspect of 2.0. The die adds 0.54 um above and below the
core, so that the M5 straps end short of the north pins, and is 197.802 x
99.9 um. The cells of the first synthesis fill 24% of the core outside the
macros (3,042 / (19,547 - 6,741)).

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - utilization
   * - synthesis (``runs/zsd_slice_place.rst``)
     - 365d784
     - 49.8%
   * - detailed placement (``runs/zsd_slice_place.rst``)
     - 365d784
     - 54.1%
   * - routed, at sign-off (``runs/zsd_slice_route.rst``)
     - f65502a
     - 55.4%

The bank row is four pairs of 2 x 16.72 + 8 um, 165.8 um of the 197.802 um
width, and 42 um of the height. Lanes 0 to 3 stand at the west edge and lanes
4 to 7 at the east edge, which leaves about 32 um between the two groups under
the middle of the pin row. Above the banks a band of about 55 um holds the
logic and the entry banks (33.6 um high). The low density outside the macros
leaves room for the crowding under the pins and for the hold cells at the
macro inputs. The outline is fixed at RTL freeze.

Compact outline of the 1.25 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's compact outline (levels ``zsd_slice_1250_compact`` and
``stonefish_zsd_1250_compact``) is the metal revision's design on a smaller
die. The slice starts at 60% utilization in place of 50%. Its outline is
derived by ``flow/zsd_slice_1250_compact/outline.tcl`` from the first
synthesis, written to ``outline.mk`` and kept, so a later synthesis moves the
utilization figure and not the outline.

.. list-table::
   :header-rows: 1

   * - item
     - arithmetic
     - value
   * - synthesized cells, macros, spares
     - 3,156.6 + 6,741.5 + 20 x 1.385 um2
     - 9,925.8 um2
   * - core at 60%
     - 9,925.8 / 0.60
     - 16,543 um2
   * - die height near 2:1
     - W = 2H and W (H - 1.08) = 16,543, H to the nearest 0.54 um
     - 91.26 um
   * - die width
     - 16,543 / 90.18, up to the next 0.432 um
     - 183.6 um
   * - die, ratio, start
     - 183.6 x 91.26 um
     - 16,755 um2, 2.01, 59.95%

The height is a whole number of row pairs, as the MX copies need, and the
width a whole number of 0.432 um steps (sites and M5 tracks). The script
counts the grade slice's 20 spare groups. The rule gave 17 on this outline,
which leaves the start at 59.9%. The specification's goal is 16,800 um2.

The weight banks keep their row. Its four pairs take 165.8 um of the
183.6 um width, which leaves a 17.8 um gap between lanes 3 and 4 where the
logic reaches down to the entry banks. The band above the banks is 46.6 um
high, and the entry banks (33.6 um) stand halfway up it. The entry group is
centred on the gap, so that no entry bank covers the mouth of a weight-bank
channel (x 58.2 to 66.2 and 117.4 to 125.4 um), where 278 bank pins have only
M5 and M6 above them. Banks 0 and 1 and banks 2 and 3 stand back to back, and
banks 1 and 2 face each other across an 8 um channel over the gap. Banks 0
and 3 turn their pins outward to the open band. The grade's arrangement, two
facing pairs with the middle banks back to back over the gap, closed the gap
from above and left the entry channels congested at global route
(``runs/zsd_slice_1250_compact_floorplan.rst``). The group stands 0.9 um, half
an M5 strap pitch, east of the gap's centre, where detailed routing found
every bank pin.

.. list-table::
   :header-rows: 1

   * - macros
     - lower left x (um)
     - y (um)
     - orientation
   * - weight banks of lanes 0 to 3
     - 0, 24.732, 41.526, 66.204
     - 2.16
     - MY, R0, MY, R0
   * - weight banks of lanes 4 to 7
     - 100.656, 125.388, 142.182, 166.86
     - 2.16
     - MY, R0, MY, R0
   * - entry banks 0 to 3
     - 71.982, 80.46, 96.714, 105.192
     - 51.84
     - R0, MY, R0, MY

The top's outline follows from the slice's abstract by the same rule as the
grade's: 2.16 um margins, a 10 um channel (9.936 um on the 0.432 um step) and
the 36.18 um spine band, which gives a die of 381.456 x 223.02 um
(85,072 um2, against the goal of 85,300 um2). Its bump table is its own (see
Power).

Pins on the slice edge
~~~~~~~~~~~~~~~~~~~~~~

The slice has 879 pins, counted from the ports of the Stonefish-ZSD interface.

.. list-table::
   :header-rows: 1

   * - group
     - pins
   * - ``out_`` (8 lanes of 76)
     - 608
   * - done
     - 13
   * - ``in_``
     - 143
   * - ``wgt_``
     - 73
   * - ``cfg_``
     - 23
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 19
   * - total
     - 879

The pins are spread evenly along the edge, each on an M5 track. The edge has
4,120 tracks at 0.048 um, so the 879 pins fall about every 4.68 tracks
(4,120 / 880), an average pitch of 0.225 um. The ``out_`` pins of lanes 0 to 3
take the first 68 um of the edge, above the 83 um group of their banks, and
lanes 4 to 7 take the last 68 um in the same way.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Every slice port is timed against ``clk`` from the mean clock arrival at the
slice's registers. A ``BUFx2_ASAP7_75t_R`` drives each data input, a
``BUFx4_ASAP7_75t_R`` drives ``clk``, and each output carries 5 fF. The budget
is the time that the spine takes outside the slice.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - latest, ``func``
     - least
     - latest, ``shift``
   * - ``in_valid``, ``in_data``, ``in_tag``, ``in_tile``, ``in_block``,
       ``in_last``
     - in
     - 300 ps
     - 10 ps
     - 2,000 ps
   * - ``wgt_valid``, ``wgt_addr``, ``wgt_data``
     - in
     - 300 ps
     - 10 ps
     - 2,000 ps
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 400 ps
     - 10 ps
     - 2,000 ps
   * - ``rst_n``
     - in
     - 400 ps
     - 10 ps
     - 2,000 ps
   * - ``scan_in``
     - in
     - 300 ps
     - 10 ps
     - 2,000 ps
   * - ``out_`` with done, ``in_credit``
     - out
     - 180 ps
     - 0
     - 2,000 ps
   * - ``scan_out``
     - out
     - 180 ps
     - 0
     - 2,000 ps

The budgets come from a trial placement of the top with 180 ps on every slice
port (``runs/stonefish_zsd_place.rst``). There the spine's link registers
reached the ``in_`` pins after 251 ps at the slow corner, and its weight
register reached the ``wgt_`` pins after 210 ps, so both get 300 ps. The
configuration register and the reset synchronizer sit at the spine's AHB end
and serve all four slices. They reached the pins after 349 and 316 ps, so
``cfg_`` and ``rst_n`` get 400 ps. After an output pin the spine needs at most
161 ps for its wire, buffer and setup, so outputs get 180 ps. The least input
delay is the fast corner's clock to output of 40 ps less 30 ps of port skew.
In ``shift`` every port gets a fifth of the 10 ns period. The trial ran with
ideal clocks, so these figures are estimates.

Flat timing of the routed top, with each slice as its own routed netlist and
extraction, checks the split. Across the slice boundary it leaves at least
93.6 ps of setup slack at the slow corner and 38.2 ps of hold slack at the
fast corner (``make check-flat``, ``runs/stonefish_zsd_route.rst``).

Spine height
~~~~~~~~~~~~

The spine's height is set by its horizontal buses, not by its cells. On the
RTL of commit 7297e1f the spine synthesized to 21,791 cells, 10,350 of them
registers, in 4,022 um2, and placed to 31,137 cells in 5,881 um2, 42.6% of its
band (``runs/stonefish_zsd_place.rst``). The last routed top holds 39,428
cells in 6,895 um2 (``runs/stonefish_zsd_route.rst``, run 3).

The ``act_`` pins are grouped about the channel between the south slices,
with the spine's ingress register at the centre of the die. Spread along the
south edge in channel order, each half of a beat had to cross the spine to the
deal buffers of the other half, and the first global route overflowed by 615
tracks with 926 mm of wire. Grouped, it overflowed by 158 tracks with 887 mm,
both with a spine of 34.02 um.

``act_valid`` and ``wgt_valid`` stand next to ``clk``, with the data bits
further out, because each acts within the cycle on all four deal buffers or on
all 73 weight registers. With the two controls 34 um from ``clk``, the worst
input path (``act_valid`` to a deal buffer's use count) was -65 ps. Next to
``clk`` it was +57 ps.

The remaining overflow of 158 tracks lay on M2, M4 and M6 near the centre,
where the ingress register feeds the deal buffers of both halves. A spine of
36.18 um (67 rows) brought it down to 3 tracks on the plan's outline. With the
narrower slice of the first synthesis the die lost 15 um of width, and the
first global route overflows by 23 to 54 tracks, all within 20 um of the
centre line. A spine of 37.26 um did not change that, so the spine is
36.18 um high. Detailed routing of the top ended with no marker.

Die
~~~

.. list-table::
   :header-rows: 1

   * - direction
     - arithmetic
     - value
   * - width
     - 2.16 um edge margin + 2 slices x 197.802 + 9.99 um channel + 2.16 um
     - 409.914 um
   * - height
     - 2.16 um edge margin + 2 slices x 99.9 + 36.18 um spine + 2.16 um
     - 240.3 um

The east slices stand on a 0.432 um grid in x, the common multiple of the
site and the M5 pitch, so that their M5 pins land on the top's M5 tracks. That
makes the channel between the slices of a row 9.99 um, inside the
specification's 12 um. The core is 405.594 x 235.98 um, and only its spine
band has rows. The plan had estimated 424.4 x 244 um from its slice of
205.2 x 102.06 um.

The egress crosses each north slice on M7. Each carries the egress of two
slices, 2 x 621 = 1,242 wires, against 197.802 / 0.064 = 3,090 M7 tracks,
which is 40% of the layer beside the top's M7 straps. The ingress, weights,
reset and test pins cross the south slices on M7 as well. The routed top holds
829 mm of wire, 40% of it on M7 (``runs/stonefish_zsd_route.rst``, run 3).

RTL freeze
----------

The RTL is frozen at commit 9d00a31. From there the outlines below are fixed,
and the die areas join the specification's limits. An RTL change after freeze
needs a reason from a run record, a review or a failing test. One was made:
the reset synchronizer's test bypass became an instantiated AO22 (commit
82d8414), on the review of the constraints, because case analysis could not
close the OA222 that synthesis had built (see the test bypass of the reset
synchronizers). It changes the spine alone. The late change on stealing is
kept apart as a patch, as below.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - die area (um2)
     - core (um)
     - core area (um2)
   * - slice
     - 197.802 x 99.9
     - 19,760
     - 197.802 x 98.82
     - 19,547
   * - top
     - 409.914 x 240.3
     - 98,502
     - 405.594 x 235.98
     - 95,712

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reaches
   * - ``clk``
     - 888.8 ps
     - the spine's datapath and the whole of every slice
   * - ``hclk``
     - 2.0 ns, asynchronous to ``clk``
     - the AHB-Lite register file

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns,
``scan_en`` is 1 and each chain stays in one clock domain. Uncertainty is 25 ps
for setup and 8 ps for hold in every mode.

``clk`` enters on the south edge and runs up the 9.99 um channel between the
two south slices to the spine. The spine's registers get a tree of their own,
and the four slice clock pins get a balanced trunk of their own from the
port's net. ``hclk`` enters on the west edge and has its own small tree at the
register file.

``rst_n`` and ``hresetn`` are asynchronous and active low. Each passes a reset
synchronizer in its own domain, followed by two plain flip-flops, so the reset
both asserts and releases on clock edges. The second plain flip-flop also
reads the synchronizer's output, so a pulse that no edge samples, which
reaches the plain flip-flops an edge later than one across an edge, still
holds the reset for three edges. The core reset reaches each slice already synchronous to ``clk``,
and each slice registers it again. All other flip-flops reset synchronously or
not at all, because ASAP7 has no scan flip-flop with an asynchronous reset.
``act_ready`` is gated by the synchronized reset itself, so no beat is taken by
logic that is being reset.

The AHB register file also reads the output of its synchronizer, which falls
the moment ``hresetn`` does. A transfer that ``hresetn`` cuts ends its response
at once and has no effect at the next edge. A master is idle while ``hresetn``
is low, so every transfer after the cut is new, and the register file answers
it as usual from the first ``hclk`` edge after the rise, while its counters
stay clear until the synchronized reset ends. Only the synchronizer's last
stage feeds logic, as sign-off's crossing check requires.

Configuration writes cross from ``hclk`` to ``clk`` by a request and
acknowledge handshake with the data held stable, and counters cross back as
snapshots in the same way. The acknowledge follows the request through a core
reset, so every request gets exactly one acknowledge, which falls only after
the request has. The core-reset flag is held in the ``clk`` domain and read
through a synchronizer. What a reset of either domain alone does is
specified in the Stonefish-ZSD interface document.

Top clock tree and slice trunk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Left on ``clk`` with the spine's registers, the four slice clock pins were
sinks whose insertion delay the tree builder balanced from the port on. That
delayed the spine's registers to 446 to 460 ps. The slice clock pins therefore
leave ``clk`` before the tree is built, and the builder makes the spine's tree
alone.

The port's wire climbs about 104 um up the channel between the south slices,
which has no rows, so no buffer can stand next to the port. One buffer
(``clock_entry``) stands at the wire's north end and takes it alone, and both
the spine's tree and the slice trunk start on its output. The wire and that
buffer are then common to every check between a spine register and a slice,
and their variation comes back as 13 ps of CRPR at the slow corner, where it
came back as none when the two branches parted at the port. The wire has
double spacing, which halved its coupling to the ingress wires beside it
(``runs/stonefish_zsd_clock_entry.rst``).

A slice's ``clk`` pin follows 470 other pins in the pin order, about 106 um
from the slice's west end. All four slices keep that order, so the east pair
of pins stands about 14 um further from the die's centre than the west pair.
The trunk's head stands on the spine's centre line midway between the two
pairs, 7 um east of the die's centre, so both arms are 104 um long. Each arm
ends in a buffer between the two slices of its side, which drives their pins
18 um up and down. The head hangs on the net of the spine's tree that puts the
slices' mean register arrival nearest the spine registers' mean. Of the nets
tried, the entry buffer's own net comes nearest, and there the slices were
still late by 25.8 ps at the slow corner on the placement's estimate, so the
arms hang on that net themselves and the head is left out.

.. list-table::
   :header-rows: 1

   * - tree
     - buffers
     - latency, slow corner
     - skew
   * - ``clk``, spine
     - the entry buffer, then 659 LVT in 7 levels
     - 375.3 to 391.3 ps
     - 16.0 ps (bound 25 ps)
   * - ``clk``, slice trunk
     - 2 arm buffers on the entry buffer's net
     -
     - at the four slice pins within 1 ps
   * - ``hclk``
     - 12
     - 83.7 to 84.9 ps
     - 1.2 ps

On the routed top the slices' registers are clocked about 9.5 ps ahead of the
spine's at the slow corner and 0.8 ps ahead at the fast corner, taking each
slice's register arrival as its pin's arrival plus the mean of the slice
view's shortest and longest clock path. That figure rests on the slice's views
and is an estimate (``runs/stonefish_zsd_clock_entry.rst``). The latencies and
skews are those of ``make check-targets`` on the routed top.

Slice clock tree
~~~~~~~~~~~~~~~~

The slice's tree is built of LVT buffers from BUFx4f to BUFx16f, with its skew
bounded at 20 ps. The bound took the skew from 22.9 to 15.9 ps and the hold
cells after the tree from 859 to 814.

The SRAM clock pins leave ``clk`` before the tree, and each returns on a
buffer of its own on the ungated tree. Hung on the nearest leaf net, one entry
bank's four clock pins had loaded a single leaf buffer and were clocked about
150 ps after the registers. The SRAM inputs need about 50 ps of hold, and at
the registers' latency 252 of them missed it by up to 42 ps, which would have
taken some 1,000 delay cells in the 8 um pin channels. Each SRAM buffer
therefore moves up the tree while its pin's inputs have under 15 ps of hold
slack, and never onto the port's net. The lead comes out of the setup slack of
those inputs. The entry banks' read clocks stay at the leaves, because their
address paths would lose setup.

.. list-table::
   :header-rows: 1

   * - SRAM clock pins
     - arrival against the registers' mean, fast corner
   * - entry banks, write
     - 39 to 46 ps ahead
   * - weight banks
     - 10 to 29 ps ahead (lane 0 5 ps behind)
   * - entry banks, read
     - 10 to 19 ps behind

The registers' mean arrival is 123.7 ps at the fast corner on the routed
layout, and every SRAM input met hold after the tree with at least 20 ps. At
sign-off the slice's clock latency is 209.4 ps at the slow corner, with
28.3 ps of clock skew and 15.7 ps of skew at the port registers. These figures
come from ``runs/zsd_slice_route.rst`` and, since they involve the SRAMs'
typical views, are estimates.

Test bypass of the reset synchronizers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In each reset synchronizer ``test_mode`` selects the reset pin in place of the
synchronized reset. The select is one instantiated kit cell,
``AO22x1_ASAP7_75t_R``, with ``test_mode`` and the pin on one AND term and the
inverted ``test_mode`` and the synchronized reset on the other. Synthesis keeps
it as it stands. With ``test_mode`` at 0 the pin's term is 0, so case analysis
closes the pin's arc through the cell, and the pin reaches only the
synchronizer's first stages in ``func``.

The first netlists let synthesis build the select. It came out as an OA222
whose consensus term joins the pin to the synchronized reset, which case
analysis cannot close. ``rst_n`` then reached 2,668 endpoints under its
crossing bound (every synchronous reset of the ``clk`` domain among them), and
``hresetn`` reached ``hreadyout`` and ``hresp`` until a ``set_disable_timing``
cut the cell's arc. A static timing run on the new netlist with the functional
constraints lists the AO22's ``A2`` to ``Y`` arc as disabled by the constant
on ``A1``, and the paths from each reset pin end at the bypass cell and at the
two first stages (``runs/stonefish_zsd_exceptions.rst``). The cut and the
crossing entry that allowed the joins are gone.

Timing exceptions
~~~~~~~~~~~~~~~~~

Every exception of both levels is listed here with the endpoints that it
covers on the routed layouts and what shows that it is safe. The counts are
per exception, and ``runs/stonefish_zsd_exceptions.rst`` lists the endpoints
and the counts before the AO22 bypass (5,988 in 17 exceptions).

.. list-table::
   :header-rows: 1

   * - level and mode
     - exception
     - endpoints
     - reason, and the proof or testbench check
   * - slice, ``func`` and ``shift``
     - ``set_case_analysis`` on ``scan_en`` (0 and 1)
     - none
     - defines the mode; the bench holds ``scan_en`` at 0 and the scan shift
       simulation at 1
   * - top, ``func`` and ``shift``
     - ``set_case_analysis`` on ``scan_en`` and ``test_mode`` (0 and 1)
     - none
     - defines the mode; the bench holds both at 0 except in ``core_reset``,
       which checks the bypass, and the scan shift simulation holds both at 1
   * - top, ``func``
     - ``set_max_delay -ignore_clock_latency 888.8`` and
       ``set_false_path -hold`` from ``rst_n``
     - 3 each
     - the pin is asynchronous and reaches only the two first stages of its
       synchronizer and the closed bypass pin; ``core_reset`` applies it at
       many phases against ``clk``
   * - top, ``func``
     - the same from ``hresetn``
     - 3 each
     - the same for ``hclk``; ``ahb_reset`` applies it during handshakes
   * - top, ``func`` and ``shift``
     - ``set_max_delay -ignore_clock_latency`` of one period and
       ``set_false_path -hold`` from ``hclk`` to ``clk``
     - 93 each
     - ``clk`` and ``hclk`` are asynchronous; each crossing enters a two-stage
       synchronizer or carries command fields held stable from before the
       request until its acknowledge (sign-off's crossing check, with the
       ``[[crossing]]`` entries of the top's configuration)
   * - top, ``func`` and ``shift``
     - the same from ``clk`` to ``hclk``
     - 68 each
     - the same, for the status synchronizer and the counter snapshots held
       from before the acknowledge until the next request

No multicycle path is used at either level. The held command fields and
snapshots rest on the handshake's structure and on sign-off's crossing check;
no testbench assertion watches their stability.

Power
-----

The slice's grid has M1 and M2 rails, M5 straps every 1.8 um that also cross
the macros' M4 supply stripes, and M6 straps of each net every 2.7 um that are
its supply pins. Both pitches are denser than usual (5.4 um) for the slice's
share of the drop. A vectorless estimate of the placed slice dropped 2.1% with
both straps at 5.4 um, mostly in the rails and their vias between the M5
straps, and 0.59% with the pitches as built (``runs/zsd_slice_place.rst``).
The straps take about a fifth of the M5 tracks and three tenths of the M6
tracks. The VDD straps on M6 are spaced about the core's horizontal centre
line and the VSS straps stand halfway between them, which keeps the abstract
symmetric.

The top's grid has M1 and M2 rails and M5 and M6 straps every 5.4 um in the
spine. M7 straps, a pair every 10.8 um, cross the whole die and land on the
slices' M6 straps. They take about 13% of the M7 tracks. M8 straps, a pair
every 17.28 um, run across them. M8 and M9 straps are 2.0 um wide, the widest
that the kit allows. The M9 straps form 24 columns 17.03 um apart,
alternating between the nets, and each column carries one bump a row in seven
rows 35 um apart. A net therefore has 84 bumps, at most 35 um apart both ways.
Sign-off takes the bumps as sources on the straps under each pad, from the list
that the top's flow writes.

Each SRAM is taken at its own Liberty power, 1.345 pJ a clock edge, which is
3.0 mW for a one-port weight bank and 6.1 mW for a two-port entry bank at
1.125 GHz. The specification asks for at least 3 mW an SRAM, and the slice's
power report gives each of the twelve at least that: 3.16 to 3.21 mW for the
weight banks and 6.24 to 6.25 mW for the entry banks (slice sign-off,
``build/signoff/zsd_slice/power/instances.tsv``). Earlier runs added 3 mW to
each SRAM on top of its Liberty power, which counted it twice and gave
102.1 mW a slice. Clock gates (``zsd_clock_gate``) stop the clock to an idle
lane's egress register, the staging window, the lane buffers and the spine's
deal buffers. Sign-off measures the power of the routed design at the typical
corner with the activity of the bench's workload run. The figures rest on the
SRAMs' typical views and are estimates.

.. list-table::
   :header-rows: 1

   * - level
     - power
     - of it in the SRAMs
     - run
   * - slice
     - 65.7 mW
     - 50.5 mW
     - slice sign-off, ``runs/zsd_slice_route.rst``
   * - top, slices included
     - 294.1 mW
     - 4 x 50.5 mW
     - top sign-off, ``runs/stonefish_zsd_route.rst``

IR drop
~~~~~~~

The specification allows 3% of static drop per rail. The drop inside a slice
adds to the drop of the top's grid above it, so the 3% is shared, 2.25% for
the top and 0.75% for a slice, and the top's grid is designed to keep 10% of
margin under its share (2.03%). The figures are the worst of each level's
sign-off run at the typical 0.7 V.

.. list-table::
   :header-rows: 1

   * - rail
     - top, worst
     - slice's own, worst
     - total
     - limit
   * - ``VDD``
     - 1.71% (11.9 mV, at ``u_slice_3``)
     - 0.23% (1.64 mV)
     - 1.94%
     - 3%
   * - ``VSS``
     - 1.45% (10.2 mV, at ``u_slice_0``)
     - 0.24% (1.67 mV)
     - 1.69%
     - 3%

The slice's supply pins are fed from above by the top's M7 straps, so its own
drop stays local to a few micrometres of M6, M5 and the rails. The 0.75% is
several times what such a grid shows (Design review, R12), and the rest goes
to the top, where the current gathers. The spine's own worst cell drops
11.3 mV on ``VDD`` and 10.0 mV on ``VSS``, about as much as the slices.

With M8 and M9 straps 1.6 um wide and 102.1 mW counted for each slice, the
top dropped 2.88% on ``VDD`` and 2.81% on ``VSS``. The slice's power fell to
65.7 mW once each SRAM was counted once, and the drop scales with it to about
1.89%, inside the share but with little of the 10% margin. An analysis by
part (``runs/stonefish_zsd_ir.rst``) puts the largest share of the drop at a
slice in the last micrometres of the slice's own M6 pin straps, where
sign-off's solver ties the slice's current to the middle and the ends of each
strap (60% on ``VDD``, 37% on ``VSS``). Those straps belong to the closed
slice. Of the top's own grid, the M8 straps take the most (17% and 23%), then
the M7 straps over the slices (11% and 12%), and the bumps with M9 take 6% of
the ``VDD`` drop and 23% of the ``VSS`` drop. The M8 and M9 straps were
therefore widened from 1.6 to 2.0 um, the widest the kit allows, which took
about 1 mV off ``VDD`` and 1.7 mV off ``VSS``. The M7 straps stay at their
pitch, because the egress wires need the tracks between them, and the bump
array is unchanged.

Bumps of the compact top
~~~~~~~~~~~~~~~~~~~~~~~~

The compact top's die is 223.02 um high. The released rule (rows 35 um apart
about the centre line, pads 8 um inside) gives it five rows, and leaves the
south and north weight-bank rows 37 um from the one row that reaches each of
them. Its own table (``flow/stonefish_zsd_1250_compact/bumps.tcl``) puts the
outer rows 9 um inside the die, where the outer columns keep their pads, and
spreads as many rows between them as keep them at most 35 um apart: seven
rows 34.17 um apart, 77 bumps a net. Every bank row of the four slices lies
between two rows, which the script checks. The columns follow the grade's
rule from the die's width, 22 columns 17.3 um apart.

Bump pitch
~~~~~~~~~~

The densest load is a slice's row of weight banks. The figures are estimates,
because they rest on the specification's 3 mW per SRAM rather than on a
characterized view.

.. list-table::
   :header-rows: 1

   * - item
     - arithmetic
     - value
   * - bank row area
     - 4 x (2 x 16.72 + 8) x 42
     - 6,962 um2
   * - bank row power
     - 8 x 3 mW
     - 24 mW
   * - power density
     - 24 mW / 6,962 um2
     - 3.4 W/mm2
   * - top's drop at a 50 um pitch
     - from the design review, R12
     - about 2.8%
   * - top's drop at a 35 um pitch
     - 2.8% x (35 / 50) squared
     - 1.4%
   * - largest pitch within 2.25%
     - 50 x square root of (2.25 / 2.8)
     - 45 um

A grid fed from a square array of bumps drops in proportion to the power
density and to the square of the pitch. Each rail's bumps are at most 35 um
apart over the four bank rows, which lie along the die's south and north
edges. At that pitch the banks take about 1.4%, and the rest of the top's share
is left for the logic above and beside them. The weight banks' views give
3.2 mW each, about what this estimate takes, and the measured drop is given in
the previous section.

Low-power derivative of the compact outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact slice spends most of its power in its SRAMs. The kit's memory
views charge 1.345 pJ for every rising and every falling clock edge, whatever
the enables, so each of a slice's sixteen SRAM clock pins (eight weight-bank
``clk``, four entry-bank ``wclk`` and four ``rclk``) takes 3.36 mW at
1.25 GHz whether its port is used or not. The derivative
``zsd_slice_1250_lp`` and ``stonefish_zsd_1250_lp`` stops each of those
clocks in the cycles in which its port does nothing. It is the compact
outline's design with ``eco/lp_1250.patch`` applied after the metal patch,
laid out on the compact outline with the same die, macro places, pins, pin
order, M6 straps, bump table and spare rule. The ``[frozen]`` tables of both
levels hold ``ports``, ``pins``, ``pin_order`` and ``outline`` to the compact
layouts, so a chip can take the derivative in the compact outline's place.
Nothing seen at the ports changes: ``ID`` reads 0x5A5D0208,
``STEAL_THRESHOLD`` resets to 8 and a token's first pair leaves after 13
cycles.

Each memory clock pin has a gate of its own, ``zsd_memory_clock_gate``, whose
enable is the port's own enable:

.. list-table::
   :header-rows: 1

   * - SRAM clock pin
     - gate enable
     - used in the workload (slice 0)
   * - entry bank ``wclk``
     - ``row_write``
     - 87.3% of cycles
   * - entry bank ``rclk``
     - ``bank_read[b]``
     - 43.6%
   * - weight bank ``clk``
     - ``fire || weight_write``
     - 94.6%

The gate is the kit's ``ICGx8DC``. The wrapper's ``ICGx1`` would give about
230 ps of slew at TT on the macro's 25 fF clock pin, and ``ICGx5`` about
50 ps, too near the 60 ps that sign-off allows at a clock pin. On the routed
slice ``ICGx8DC`` gives the pins 24.8 to 27.9 ps at TT, standing 2.4 to
5.1 um from them. Its enable is checked at the gate, about one gate delay
before the port enable is checked at the macro, and with the gate's own
setup. The enables had at least 161 ps of setup slack at the macros of the
routed compact slice, so even ``bank_read[b]``, which is decided late in its
cycle from the claim queue and the eight lanes' requests, drives its gate
directly and no covering enable is needed. On the placed slice with ideal
clocks the gate enables are a path class of their own with at least
186.7 ps, and after the tree, with each gate's lead, at least 47.6 ps
(``runs/zsd_slice_1250_lp_closure.rst``).

In shift mode the memory gates stay closed. Their enable is the port enable
with ``scan_en`` low, and their test enable is tied low, unlike every other
clock gate of the design. Shifting then writes no SRAM and spends no memory
clock power. The project's scan shift simulation of the low-power levels
checks that no SRAM clock pin rises while ``scan_en`` is high. In shift the
SRAM pins are therefore untimed, and CI's check of the placed slice accepts
them, and only them, as unclocked or unconstrained in that mode.

The tree hooks keep the compact slice's clock lead. Every SRAM input asks for
50 ps of hold, and the entry banks' write clocks arrive 39 to 46 ps ahead of
the registers at FF. A gate left to the tree builder as an ordinary sink would
put its pin about 80 ps behind them instead. So ``tree_prepare.tcl`` takes the
sixteen gates' clock inputs off ``clk`` before the tree is built, and
``tree_repair.tcl`` feeds each gate from a lead buffer of its own, hung where
the compact slice hangs its SRAM's buffer and moved up the tree while the
pin's inputs have under 15 ps of hold slack. Gate and buffer stand beside the
pin. The gate's clock input (5.9 fF) is six times a buffer's, and hung on the
tree directly it slowed every subtree below a net that took one. The first
slice built that way missed sign-off's port skew (49 ps at SS against 40 ps),
so the buffer stays and the tree's loads are the compact slice's.

Two groups of registers are gated as well, where the power report shows them
clocked in every cycle and loaded in few (``runs/zsd_slice_1250_lp_power.rst``).
The input buffer's eight entries (1,256 flops, 1.8 mW at their clock pins)
are written in about one cycle in nine of the workload, and each gets a gate
that opens in the cycle that writes it. The slot table's tag, first row and
age bits (360 flops) change only at an allocation, and share one gate that
opens with ``alloc_valid``. Both gates open during a core reset as well. The
claim queue's entries, loaded in about a fifth of the cycles, are left as
they are, because a gate would save about 0.2 mW and their enable is decided
late in its cycle. The lanes' buffers and egress registers and the staging
window are gated already, and the spine's egress register loads in about 88%
of cycles and must clear from the first reset edge, so it stays ungated.

The saving is the model's. The kit's views charge every clock edge, so the
gated SRAM clocks show their full 3.36 mW a pin for every cycle that they
stop. A compiled SRAM usually stops its own clock when its chip enable is low,
and in silicon the memory share of the saving would be smaller: the macro's
clock input and the leaf of the tree. Each SRAM is still taken at no less than
the specification's 3 mW for the drop, and the power report gives every
instance more than that (targets check of ``make check-lp``).

.. list-table::
   :header-rows: 1

   * - level
     - power, compact
     - power, low-power
     - of the saving in the SRAMs
     - run
   * - slice
     - 73.1 mW
     - 59.3 mW (goal 63.5)
     - 10.8 of 13.8 mW
     - slice sign-off, ``runs/zsd_slice_1250_lp_power.rst``
   * - top, slices included
     - 325.1 mW
     - 269.2 mW (goal 290)
     - 4 x 10.8 mW
     - top sign-off, ``runs/stonefish_zsd_1250_lp_closure.rst``

The static drop falls with the power, to 0.16% in the slice and 1.72% at the
top, 1.88% together.

Test
----

Full scan uses the kit's scan flip-flops, with eight chains in each slice and
eight in the spine (seven in ``clk``, one in ``hclk``), 40 in all, each brought
to the top's pins. Every clock gate has its test enable on ``scan_en``, but
for the low-power derivative's memory clock gates, which stay closed in shift.
Synchronizers are behind ``zsd_sync`` and ``zsd_reset_sync``, and ``test_mode``
bypasses the reset synchronizers so that the tester drives the reset from the
pin. Shift runs at 100 MHz.

Each slice deals its 5,526 scan flops (RTL of commit 365d784) into eight
chains of 690 or 691 by location. The spine's chains on the RTL of commit
7297e1f are seven of 1,461 flops on ``clk`` and one of 119 on ``hclk``
(``runs/stonefish_zsd_place.rst``). The longest chain sets a load at 1,461
shift cycles, 14.6 us at 100 MHz.

The self-checking top-level testbench is written from the interface document.
Its runs are named in the design review, each with the case it covers. Two of
them give the figures that sign-off judges against the specification's goals.

.. list-table::
   :header-rows: 1

   * - run
     - figure
     - goal
     - measured
   * - ``workload``
     - pairs in 1,000 cycles at 50% density
     - at least 28,800
     - 31,934
   * - ``latency``
     - first pair after the first beat, in cycles
     - at most 14
     - 13

The measured figures are those that both levels' sign-off runs recorded in
``runs/signoff.csv``. The workload run also gives the activity for the power
figures.

Sizing with ``LANES``
---------------------

The egress width, the slice's pins and the number of weight banks follow
``LANES``. A slice issues at most ``LANES`` pairs a cycle and takes at most
eight nonzero channels a cycle at 50% density, so below eight lanes the issue
side limits the rate.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - slice pins (271 + 76 ``LANES``)
     - macros on the die (4 x (4 + ``LANES``))
     - egress bits at the top (4 x 76 ``LANES``)
     - pairs a cycle at 50% density
   * - 6
     - 727
     - 40
     - 1,824
     - 24
   * - 8
     - 879
     - 48
     - 2,432
     - 32
   * - 10
     - 1,031
     - 56
     - 3,040
     - 32

At 10 lanes the bank row (five pairs, 207.2 um) no longer fits the 197.802 um
slice, so the outline would have to grow with it.

Conditional stealing
--------------------

After closure, stealing became conditional. A lane steals only from a list
that holds more entries than a 7-bit threshold, which software writes to
``STEAL_THRESHOLD`` at configuration address 1 of a slice. The spine forwards
window writes without decoding them, so the register needed no change outside
the slice. Its reset value is 0 (8 in the metal revision, below), which keeps
the slice's behaviour as it was, cycle for cycle. The exact rule, the AHB
addresses and what a write does to steals in flight are given in the
Stonefish-ZSD interface document, under slice configuration registers.

The count is taken where the two-word floor already is, in the steal
arbiter's planning cycle. There the victim's read pointer and range end are at
hand, and the split's base is the word boundary two words past the pointer,
which the victim cannot pass before the grant. We count the entries of the
range past that boundary, compare them with the threshold, and add the result
as one more term of ``plan_valid``. Measured this way the floor already needs
five entries, so thresholds 0 to 4 change nothing. Because the count can only
fall as the victim reads, a list that is refused once stays refused until the
threshold is lowered.

The compare sits in the plan rather than at the grant, so the grant and its
path to the lanes stay exactly as they were. The price is that a threshold
write acts one cycle later than a ``STEAL_EN`` write, which the grant reads.

Take a token of 128 nonzero channels arriving alone at threshold 64. The first
plan finds its lane at entry 12 with the range ending at 128, which counts
``128 - 4 * (3 + 2) = 108`` entries, so the list is split at entry 72. After
that the victim counts at most 52 entries and the thief 48, so neither is split
again and six lanes stay idle. At threshold 0 both halves are split again in
the next cycles, as before the change.

The change is small on purpose, because it is made as an ECO on the closed
slice database. The configuration decoder gains a 7-bit register and its
address compare, and the arbiter gains an 8-bit subtraction, an 8-bit compare
and one input of the AND into ``plan_valid``. No register of the slice is
renamed. The RTL under ``rtl/`` stays frozen, so that the closed database can
be rebuilt, and the change is kept as a patch in ``eco/`` that the ECO applies
to a copy of it. Placement near the steal arbiter and the configuration
decoder is kept below 60% density so that the new cells fit without moving
others, and the ECO goes into all four placements with outline and pins
unchanged.

The ECO (``runs/zsd_slice_eco.rst``) added 111 cells and removed 2, and moved
or resized none. The changed slice kept its pins, pin order, outline and every
placed cell, and passed its own sign-off with setup +48.2 ps and hold
+12.1 ps, against +69.0 and +13.1 ps before. The top that holds it in all four
places passed too, and timing across both levels still meets, by 53.6 ps of
setup and 13.1 ps of hold (``runs/flat_eco.rst``).

The reference model takes a threshold for each slice
(``python3 model/zsd_model.py --threshold T0 T1 T2 T3``) and counts steals.
Its tokens at 50% density need no steal, so its rate stays at 8,000 pairs in
1,000 cycles a slice for every threshold. At 25% density (``--density 0.25``,
seed 1) it gives 4,000 pairs a slice at any threshold, with 1,840 steals in
5,000 cycles at threshold 0, 1,250 at 8, 625 at 16 and none at 40 or more. The
model plans and grants in one cycle, so it counts from the pointer after that
cycle's read and allows somewhat more steals than the slice at the same
threshold.

Spare cells and the metal revision
----------------------------------

The 1.25 GHz grade is the one that goes forward, so its base layers carry
spare cells, and its next functional change is made in metal alone. The
1.125 GHz grade has no spares. The spine's reset repair, which followed the
metal revision, needs more logic than a spare group holds, so the metal
revision's top takes it as an ECO that adds and removes cells, and the slice
stays a metal-only revision.

A spare group holds two ``INVx2``, two ``NAND2xp5`` and two ``NOR2xp33``, one
each of ``AND2x2``, ``OR2x2``, ``AOI22xp5``, ``OAI22xp5``, ``XOR2xp5``,
``BUFx4`` and ``SDFHx1``, and a ``TIEHIx1`` and a ``TIELOx1``, all RVT. Between
them they give either polarity and a buffer pair, any two-input function
twice, gating and forcing of a bit, a two-way select, a compare bit, a driver
for a long wire, one new register and both constants, which covers a small
fix such as a changed reset value or a changed read constant. The 15 cells sit
in two abutting rows of 5.1 um (1.385 um2). Every input of a group (29 of
them, the flop's clock included) is tied low by the group's own ``TIELOx1``,
and every output is left open. The combinational spares, the ties and the tie
net are ``dont_touch``, so that no repair removes, resizes or buffers them.
The flop is not, because a ``dont_touch`` flop stops the tree builder. The
groups go in at the end of global placement, after the scan stitch, so no
spare flop is on a chain, and CI's placement of the grade slice already holds
them.

Every placed logic cell outside the channels between SRAMs must lie within
25 um (Manhattan) of a group's centre. A staggered grid with pitch ``p`` along
the rows and rows ``s`` apart reaches every point within ``p/4 + s/2``, so we
lay it for 23 um and keep 2 um for the moves of detailed placement and repair.
The script tries pitches from 24 um up with the row spacing that the bound
gives, adds a group for any point still out of reach, drops every group whose
points another group also reaches, and keeps the grid with the fewest groups.
No group stands in a macro's halo, in a channel of 10 um or less between
macros, in a region or placement blockage, or in rows that global placement
filled past 70%. One more group stands beside each of the slice's
configuration decoder and ``STEAL_THRESHOLD`` register (``u_config``), its
steal arbiter (``u_steal_arbiter``), the spine's AHB register file
(``u_ahb_regs``) and its configuration registers.

The slice's logic band and the room between the weight banks of lanes 3 and
4 take 18 grid groups at a 30 um pitch with rows 31 um apart. With the two
named groups that is 20 groups and 300 cells, 1.2% of the slice's cells. The
spine keeps its 10 um of rows along each slice for the port buffers, so its
groups stand in the 16 um between them, at a 48 um pitch in staggered rows
20 um apart: 36 groups and 540 cells with the named ones, 1.7% of its cells.
The spares count in every figure of the level, utilization included
(``runs/grade_spares.rst``).

The metal revision makes two changes that software sees. ``STEAL_THRESHOLD``
resets to 8, because a list of 8 entries or fewer gains less from a steal than
the steal costs, and ``ID`` reads version 2 (0x5A5D0208). The RTL change is
``eco/metal_1250.patch`` on top of the threshold patch, and its bench change
``eco/metal_1250_tests.patch``. Both are made on the base's routed databases
by a script that rewires spares and ties and routes only the nets it touches.
No cell is added, removed, moved or resized, and fill stays.

In the slice, bit 3 of the threshold is written through an ``AO32`` whose
released-reset input also feeds the address decode. We tie that input high
with the group's ``TIEHIx1`` and give the write-data input an ``OR2`` of the
data bit and the reset (made by a spare ``INVx2`` from the released reset), so
the reset sets the bit and the decode path gains no gate. At the top the
netlist already has an ``ID`` select net, which feeds every one-bit of the old
``ID``. Bit 8 loses it (its ``AO221`` input moves to a tie-low net), and bit 9
gains it through a spare ``OR2`` ahead of its port buffer. The revision's
figures and the masks it changes are in ``runs/grade_metal_eco.rst``.

References
----------

* The G3DMA paper, an energy-efficient 3D-stacked accelerator for deep GNN
  inference. Section 3.1 (two-level bitmap) and section 4.2 (decoder).
* The IR-GCN paper, a binary GCN inference accelerator. Sections 2.4 and 3.3
  (load-balancing unit).
