Stonefish-ZSD interface
=======================

This document gives what is seen at the ports and registers of ``stonefish_zsd``
and of its hardened slice ``zsd_slice``. It is written so that a testbench can
be built from it alone. Where two requests can meet on one address or
resource, the outcome is stated, or the order is stated to be free.

All times are in cycles of ``clk`` (888.8 ps) unless ``hclk`` (2.0 ns) is named.
A transfer happens at a rising edge of its clock. ``LANES`` is 8, so the top has
32 dispatch lanes, numbered ``L = 8 * s + l`` for lane ``l`` of slice ``s``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``act_valid``
     - in
     - 1
     - clk
     - an activation beat is offered
   * - ``act_ready``
     - out
     - 1
     - clk
     - the beat is taken at this edge if ``act_valid`` is also 1
   * - ``act_data``
     - in
     - 512
     - clk
     - 64 INT8 channels, channel ``c`` of the beat in bits ``8c+7:8c``
   * - ``act_tag``
     - in
     - 8
     - clk
     - token tag, read on the first beat only
   * - ``act_tile``
     - in
     - 1
     - clk
     - weight tile of the token, read on the first beat only
   * - ``act_last``
     - in
     - 1
     - clk
     - 1 on the second beat of a token, 0 on the first
   * - ``wgt_valid``
     - in
     - 1
     - clk
     - write one weight row into every lane's weight bank
   * - ``wgt_addr``
     - in
     - 8
     - clk
     - row address ``{tile, channel[6:0]}``
   * - ``wgt_data``
     - in
     - 64
     - clk
     - eight INT8 weights, output ``j`` in bits ``8j+7:8j``
   * - ``mac_value``
     - out
     - 256
     - clk
     - lane ``L`` in bits ``8L+7:8L``, signed INT8, 0 when the lane issues nothing
   * - ``mac_weight``
     - out
     - 2048
     - clk
     - lane ``L`` in bits ``64L+63:64L``, the weight row of the pair
   * - ``mac_slot``
     - out
     - 128
     - clk
     - lane ``L`` in bits ``4L+3:4L``, the token slot of the pair in its slice
   * - ``mac_done_valid``
     - out
     - 4
     - clk
     - bit ``s``: slice ``s`` reports a completed token this cycle
   * - ``mac_done_slot``
     - out
     - 16
     - clk
     - bits ``4s+3:4s``: the slot of that token
   * - ``mac_done_tag``
     - out
     - 32
     - clk
     - bits ``8s+7:8s``: the tag of that token
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 500 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - async
     - AHB reset, active low
   * - ``hsel``, ``haddr[31:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - AHB-Lite subordinate inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - hclk
     - AHB-Lite subordinate outputs
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - 1 bypasses the reset synchronizers for test, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40
     -
     - scan chains: 0 to 7 in slice 0, 8 to 15 slice 1, 16 to 23 slice 2,
       24 to 31 slice 3, 32 to 38 the spine's ``clk`` domain, 39 its ``hclk`` domain

``hburst`` and ``hprot`` are accepted and not used. In functional mode
``scan_en``, ``test_mode`` and ``scan_in`` must be 0, and ``scan_out`` has no
meaning.

Activation tokens
-----------------

A token is 128 INT8 channels sent as two beats on ``act_``. The first beat
carries channels 0 to 63 and the second channels 64 to 127. The spine frames
tokens by counting accepted beats, so every odd beat after a core reset is a
first beat. ``act_last`` is checked against that count. A first beat with
``act_last = 1``, or a second beat with ``act_last = 0``, sets the sticky
``PROTO_ERR`` bit and changes neither the framing nor the data.

``act_ready`` is a registered signal, gated with the core reset. It is 0 in
every cycle in which the core is in reset, so no beat is taken by logic that is
being reset. It also falls when no slice has room for a whole token, so a
first beat can wait for any number of cycles. A second beat never waits.
``act_valid`` may fall again without a transfer, and ``act_data`` may change
while a beat waits.

Every nonzero channel of a token leaves the top exactly once as a pair on one
lane of one slice. The whole token goes to one slice, which the spine chooses
when the first beat is taken. The choice is free with one exception. When
every token taken before has been reported (a report in the cycle before the
edge that takes the first beat counts), the token goes to the slice after
the one that took the previous token (slice 3 is followed by slice 0), and the
first token after a core reset goes to slice 0. A zero channel gives no pair.

Pairs
-----

In every cycle, each lane ``L`` either issues one pair or issues nothing.

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - ``mac_value[8L+7:8L]``
     - the channel's nonzero value, or 0 when the lane issues nothing
   * - ``mac_weight[64L+63:64L]``
     - the weight row at address ``{tile, channel}`` of the token, as written by ``wgt_``
   * - ``mac_slot[4L+3:4L]``
     - the token's slot in slice ``s = L / 8``

When ``mac_value`` of a lane is 0, its weight and slot fields are also 0. After
a core reset every field is 0 until the first pair.

A token's pairs may come out on any lanes of its slice, in any order, and over
any number of cycles, because idle lanes take part of another lane's list.
Only the set of pairs of a token is specified, except that the slice
configuration registers decide which tokens may use more than one lane.

Done reports
------------

Each slice reports each completed token once on ``mac_done_valid[s]``, with
its slot and tag. In a cycle without a report, the slice's slot and tag fields
are 0. A token is complete when its last channel has been accepted
and all its pairs have been issued. A token with no nonzero channel issues no
pair and completes when its second beat has passed through the slice.

A report comes 1 to 16 cycles after the later of the token's last pair on
``mac_`` and the close of its slot, which comes as its block 7 passes through
the slice (the first cycle after the pair or the close is 1). The close comes
at the eighth edge after the edge that takes the second beat, or at the
seventh for a token with no nonzero channel, and later by every cycle that
block 7 waits on its way (behind other blocks, for a credit or in the slice's
input buffer). Reports of one slice come one a cycle, oldest token first. A
token with a nonzero channel in block 7 completes in the cycle of its last
pair. It is reported in the next cycle, or, while older completed tokens of its
slice are reported, in the first cycle that they leave free. No pair of a slot
appears after that slot's report, until a later token is given the same slot.
Every pair of a token appears before its report. A testbench can therefore
collect the pairs that carry slot ``k`` of slice ``s`` and close that set at
the report for ``(s, k)``.

Weight rows
-----------

``wgt_valid`` writes ``wgt_data`` at ``wgt_addr`` into all 32 lane weight
banks. There is no ready, so a write is taken in every cycle in which
``wgt_valid`` is 1 and the core is not in reset. Writes during a core reset are
dropped.

A weight row written at or before the edge that takes a token's first beat is
the one that the token's pairs carry. A write to a row that a token in flight
uses may give that token's pair either the old or the new row, so software
loads one tile while tokens use the other.

A weight bank has one port, so a write takes the bank's port in every lane for
that cycle, and every lane loses an issue cycle. A 128-row tile loaded during
full traffic costs up to 32 pairs a row. Latency and rate targets are measured
with no weight write in flight.

Latency and rate
----------------

With no other traffic and no weight write, a token's first pair leaves on
``mac_`` at most 14 edges after the edge that takes its first beat. This holds
when the token's first nonzero channel lies in the second beat.

With weights loaded beforehand and tokens of 50% density offered on every
cycle, the top issues at least 28,800 pairs in every 1,000 cycles after warm-up.

AHB-Lite registers
------------------

The register file answers every address with ``hsel = 1``. A transfer is a
``NONSEQ`` or ``SEQ`` cycle (``htrans[1] = 1``) with ``hready = 1``. Only word
accesses (``hsize = 2``) are defined. Any other size gets an ERROR response and
has no effect. An ERROR response is the usual two cycles, with ``hresp = 1`` and
``hreadyout`` 0 then 1. Register addresses are ``haddr[11:0]``, and
``haddr[31:12]`` is ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - R
     - 0x5A5D0108
     - bits 31:16 0x5A5D, bits 15:8 version 1, bits 7:0 ``LANES``
   * - 0x004
     - ``STATUS``
     - R, W1C
     - bit 0 set
     - see below
   * - 0x008
     - ``SNAPSHOT``
     - W
     - 0
     - a write of any value copies both counters into ``TOKEN_COUNT`` and ``PAIR_COUNT``
   * - 0x010
     - ``TOKEN_COUNT``
     - R
     - 0
     - tokens whose second beat was taken at ``act_``, at the last snapshot
   * - 0x014
     - ``PAIR_COUNT``
     - R
     - 0
     - pairs issued on ``mac_``, at the last snapshot
   * - 0x400 + 0x100 s + 4 a
     - slice ``s`` window
     - W
     -
     - writes ``hwdata[15:0]`` to configuration address ``a`` (0 to 63) of slice ``s`` (0 to 3)
   * - 0x800 + 4 a
     - broadcast window
     - W
     -
     - writes ``hwdata[15:0]`` to address ``a`` of all four slices in the same cycle

Reads of the windows and of ``SNAPSHOT`` return 0. Writes to the read-only
registers are ignored. Reads of an address not in the table return 0, and
writes to one are ignored. All of these get an OKAY response.

.. list-table:: ``STATUS``
   :header-rows: 1

   * - bit
     - name
     - access
     - meaning
   * - 0
     - ``CORE_RESET``
     - R, W1C
     - set by every core reset and held until software writes 1 here
   * - 1
     - ``PROTO_ERR``
     - R, W1C
     - set when ``act_last`` disagrees with the beat count
   * - 2
     - ``CORE_IN_RESET``
     - R
     - the core is in reset now
   * - 3
     - ``BUSY``
     - R
     - a window write, a clear or a snapshot is still crossing to ``clk``
   * - 31:4
     -
     - R
     - 0

``CORE_RESET`` and ``PROTO_ERR`` are held in the ``clk`` domain and read through
a synchronizer. An AHB reset therefore never clears them, and a core reset that
is shorter than an ``hclk`` cycle still sets ``CORE_RESET``. A write of 1
clears a bit by a handshake into ``clk``. Every write to ``STATUS`` crosses as
a clear, whatever its data. ``CORE_RESET`` tells software that weight rows and
slice registers were lost, and that both must be written again.

A read shows bits 0 to 2 as they stood two ``hclk`` cycles before its data
phase ends. ``BUSY`` reads 0 again at most six ``hclk`` and six ``clk`` cycles
after the data phase of the last window write, clear or snapshot. Both figures
count the synchronizers alone. In the layout each crossing also adds its wire
delay, which the constraints bound to one ``clk`` cycle, so a bit can be up to
one ``clk`` cycle older and ``BUSY``, whose handshake crosses four times, can
read 1 for up to four ``clk`` cycles longer.

A write of 1 to ``PROTO_ERR`` can meet a new framing error. A framing error
whose beat is taken before the clearing write completes is cleared, one taken
after ``BUSY`` reads 0 again is kept, and one in between may be either.

Counters count in the ``clk`` domain from the end of a core reset and wrap at
2^32. ``SNAPSHOT`` copies them by a handshake and the new values can be read once
``BUSY`` is 0. Before that a read returns the old or the new values. A snapshot
copies both counters at one ``clk`` edge, when ``TOKEN_COUNT`` holds the second
beats taken up to two edges before it and ``PAIR_COUNT`` the pairs registered
onto ``mac_`` up to three edges before it.

Window writes
~~~~~~~~~~~~~

A window write crosses to ``clk`` by a request and acknowledge handshake, with
its address and data held stable. The slice sees it as one ``cfg_valid`` cycle.
A second window write, clear or snapshot that arrives while ``BUSY`` is 1 is held
with ``hreadyout = 0`` until the first has crossed. Writes therefore reach the
slices in the order they were issued. Every other transfer is answered without
wait states, also in the first cycles after an AHB reset. A configuration write
during traffic takes effect at one clock edge, and tokens in flight may see the
old or the new value.

Slice configuration registers
-----------------------------

Each slice decodes all 64 configuration addresses. Addresses without a register
ignore writes. The registers are written through the AHB windows and cannot be
read back. A write to the window of slice ``s`` reaches that slice alone, and a
write to the broadcast window reaches all four slices in the same ``clk``
cycle. A core reset returns every register to its reset value, and an AHB reset
leaves them as they are.

.. list-table::
   :header-rows: 1

   * - address
     - AHB address
     - name
     - reset
     - contents
   * - 0x00
     - 0x400 + 0x100 s, or 0x800
     - ``CONTROL``
     - 0x0001
     - bit 0 ``STEAL_EN``: 1 lets an idle lane take part of another lane's list
   * - 0x01
     - 0x404 + 0x100 s, or 0x804
     - ``STEAL_THRESHOLD``
     - 0x0000
     - bits 6:0 hold the threshold. A list is stolen from only while it holds
       more entries than this, counted as below. Bits 15:7 are ignored.

Conditional stealing
~~~~~~~~~~~~~~~~~~~~

Inside a slice each busy lane works through a range of one token's list. Its
read pointer ``P`` is the list position of the next entry that it reads from
the entry banks, and its range end ``R`` is the position where it stops. The
lane that claims a token starts with ``P = 0`` and ``R`` at the token's written
count. A steal gives an idle lane (the thief) the upper part of a busy lane's
range and cuts the range end of that lane (the victim) to the split in the same
cycle. The victim of a steal granted in cycle ``t`` is the lane whose range is
cut in cycle ``t``.

A steal granted in cycle ``t`` is planned in cycle ``t - 1``. The plan counts
the victim's entries past the word boundary two words beyond its read pointer::

   N = R - 4 * (floor(P / 4) + 2)

The victim reads at most one word in the planning cycle and one in the
granting cycle, so this boundary is the furthest its read pointer can be after
the granting cycle's read. ``N`` therefore counts the entries that remain past
the victim's read pointer after that read, and the split lies past the same
boundary. The two-word floor, which stealing had before the threshold existed,
is ``N >= 5`` in these terms.

The rule is this. A steal is granted in cycle ``t`` only if ``N >= 5`` and
``N > STEAL_THRESHOLD``, with ``P``, ``R`` and ``STEAL_THRESHOLD`` as registered
at the edge that begins cycle ``t - 1``, and only if ``STEAL_EN`` as registered
at the edge that begins cycle ``t`` is 1. The conditions that stealing had
before still apply, so the threshold can only withhold steals.

``P`` and ``R`` are not seen at the ports, but the following consequences are.
``T`` stands for the threshold.

- A threshold of 0 to 4 behaves exactly like a slice without the register,
  cycle for cycle, with the same pairs on the same lanes and the same reports,
  because ``N >= 5`` already makes ``N > 4``. The reset value 0 of the
  1.125 GHz revision and the 1.25 GHz base is one of these.
- ``N`` is at most ``n - 8`` for a token of ``n`` nonzero channels, so a token
  with at most ``max(T, 4) + 8`` nonzero channels is issued on one lane. At
  ``T = 40`` that is every token of up to 48 nonzero channels.
- At ``T = 120`` or more no list is stolen from, because a list holds at most
  128 entries.
- A token whose 128 channels are all nonzero, with its two beats taken in
  consecutive cycles while its slice has nothing else in flight, no weight
  write and ``STEAL_EN = 1``, is first planned with ``P = 12`` (its lane has read
  three words of it by then), so ``N = 108``. It is issued on at
  least two lanes when ``T`` is 107 or less, and on one lane when ``T`` is 108 or
  more.

A threshold write meets the steal logic as follows. A configuration write is
applied at the edge that ends its ``cfg_valid`` cycle. For a threshold write
with ``cfg_valid`` in cycle ``u``, the plan made in cycle ``u`` still uses the old
value, so a steal granted in cycle ``u + 1`` follows the old threshold and every
steal granted from cycle ``u + 2`` on follows the new one. A ``STEAL_EN`` write
in cycle ``u`` acts one cycle earlier, from the grants of cycle ``u + 1``, because
it is read at the grant.

At the top the ``cfg_valid`` cycle is not seen. It falls inside the window
write's handshake, so every steal after ``BUSY`` has read 0 following the write
follows the new threshold, and a steal before that may follow either value. A
token whose first beat is taken after ``BUSY`` reads 0 sees only the new value.
For a token in flight across the change, the one-lane bound above holds with
the smaller of the two thresholds.

A new threshold changes no range already given. A steal that was granted stands,
and its thief issues its whole share. A lane part way through its range is
judged at each later plan by its ``P`` and ``R`` at that time, so a lowered
threshold can split a list that has already issued pairs, and a raised one
stops further splits of a list that was split before. In every case each entry
is issued exactly once, and the reports follow the rules for done reports.

Revisions
~~~~~~~~~

Two reset values tell the revisions apart. Everything else in this document
holds for all three, with ``clk`` at 800 ps in the 1.25 GHz grade, except that
the 1.25 GHz base, which is not handed off, lacks the reset behaviour given
under Resets.

.. list-table::
   :header-rows: 1

   * - revision
     - ``clk``
     - ``ID``
     - ``STEAL_THRESHOLD`` reset
   * - 1.125 GHz
     - 888.8 ps
     - 0x5A5D0108
     - 0x0000
   * - 1.25 GHz base
     - 800 ps
     - 0x5A5D0108
     - 0x0000
   * - 1.25 GHz metal revision
     - 800 ps
     - 0x5A5D0208
     - 0x0008

In the metal revision a slice that has not been written since its core reset
steals only from lists with ``N > 8``. A list that the reset value 0 would split
with ``N`` of 5 to 8 keeps its lane, and a token of at most 16 nonzero channels
is issued on one lane. Writes act as above. A core reset wins over a threshold
write in the same cycle, so the threshold is 8 after it, and the first write
after the reset is applied as usual. ``ID`` is a constant of the register file
and reads 0x5A5D0208 from the first transfer after either reset.

Resets
------

``rst_n`` and ``hresetn`` are asynchronous and active low. Each is taken into its
own clock domain by a synchronizer. Counting rising edges of that clock, the
synchronized reset asserts at the first edge after the pin falls and releases
at the fourth edge after the pin rises. The core is therefore reset at every
``clk`` edge from the second after the fall to the fourth after the rise, and
each slice one edge later (see Slice ports). A pulse that no edge samples
falls and rises before the same first edge, and still resets the core at three
edges. A weight row at the fifth ``clk`` edge after ``rst_n`` rises or later is
written and one at the fourth is dropped, and ``act_ready`` can first be 1 in
the cycle after the fifth edge.

The AHB register file reads the synchronizer's output, which falls the moment
``hresetn`` does and rises at the second ``hclk`` edge after the rise. A
transfer in its data phase when ``hresetn`` falls is cut: ``hreadyout`` goes to
1 and ``hresp`` to 0 at once, and the transfer has no effect. While
``hresetn`` is low the master is idle and the register file answers nothing.
Every transfer whose address phase is taken at the first ``hclk`` edge after
the rise or later is answered as the register map gives, with no wait state
of the reset's own.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what it does
   * - core (``rst_n``)
     - Every ``clk`` register is reset: tokens in flight and their pairs are
       lost, weight writes are dropped and the weight banks' contents are lost,
       slice registers return to their reset values and the counters clear.
       ``act_ready`` is 0 from the first edge after ``rst_n`` falls. Every
       ``mac_`` output, ``mac_done_valid`` included, is 0 from the second edge
       until the first pair or report after the reset. Between the first and
       second edges they may still carry a pair or a report.
       ``CORE_RESET`` and ``CORE_IN_RESET`` are set. AHB writes to a window, to
       ``SNAPSHOT`` or to ``STATUS`` get an ERROR response, and reads answer as
       usual. A window write that was crossing when the reset began is
       dropped.
   * - AHB (``hresetn``)
     - The register file is reset: ``TOKEN_COUNT`` and ``PAIR_COUNT`` read 0
       from the first ``hclk`` edge after ``hresetn`` falls until the next
       snapshot, and a transfer in progress is lost. The core keeps running
       with its configuration and its weight rows. A window write that was
       crossing when the reset began either takes effect once or not at all.

The first transfer after either reset ends is served as usual: a beat offered
in the first cycle in which ``act_ready`` is 1 is taken, and an AHB transfer in
the first ``hclk`` cycle after ``hresetn`` rises gets a correct response.

Two outcomes follow from the synchronizers' delay, and a testbench must allow
for them.

- The register file sees a core reset at the second ``hclk`` edge after the
  synchronized core reset asserts, one to two ``hclk`` cycles later (up to one
  ``clk`` cycle more with the crossing's wire delay). A write to a window,
  ``STATUS`` or ``SNAPSHOT`` whose data phase ends between the assertion and
  that edge gets OKAY. A window write or a clear is dropped if its data phase
  ends before the third ``clk`` edge after ``rst_n`` rises, and applied after
  the reset if it ends later (near that edge, either), which only an ``rst_n``
  pulse shorter than two ``hclk`` cycles allows. A clear applied this way
  clears the ``CORE_RESET`` that the reset has just set. A snapshot is taken
  either way.
- A window write, clear or snapshot still crossing when a core reset asserts
  is acknowledged without effect, so a pending clear never clears the new
  ``CORE_RESET``. A pending snapshot is still taken.

Slice ports
-----------

Every slice port is timed against ``clk``. The spine drives the inputs from
registers and registers the outputs.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, and the reset already synchronous to ``clk``
   * - ``in_valid``
     - in
     - 1
     - a block is offered, and it is taken at this edge (the spine holds a credit for it)
   * - ``in_data``
     - in
     - 128
     - 16 INT8 channels, channel ``16 b + i`` in bits ``8i+7:8i``
   * - ``in_tag``, ``in_tile``
     - in
     - 8, 1
     - the token's tag and weight tile, on every block
   * - ``in_block``
     - in
     - 3
     - block number ``b``, 0 to 7
   * - ``in_last``
     - in
     - 1
     - the token's last block (block 7), which is always sent
   * - ``in_credit``
     - out
     - 1
     - one block of input buffer space is free again
   * - ``wgt_valid``, ``wgt_addr``, ``wgt_data``
     - in
     - 1, 8, 64
     - weight row write, as at the top
   * - ``out_value``, ``out_weight``, ``out_slot``
     - out
     - 64, 512, 32
     - the slice's eight lanes, as at the top
   * - ``out_done_valid``, ``out_done_slot``, ``out_done_tag``
     - out
     - 1, 4, 8
     - the slice's done report
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 6, 16
     - one configuration write
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - the slice's eight scan chains

The slice registers ``rst_n`` once more, so it leaves reset one edge after the
spine. An input in that first edge is dropped. The spine's own pipeline
registers keep every input idle in that edge.

A slice holds an input buffer of eight blocks, and after reset the spine holds
eight credits for it. A block is sent only with a credit, and each
``in_credit`` pulse returns one. Blocks of one token come in increasing block
order. Empty blocks other than block 7 are not sent. Blocks of the next token
may follow the last block of a token in the next cycle.
