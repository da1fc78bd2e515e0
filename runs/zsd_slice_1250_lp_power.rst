Low-power slice: power and its split
====================================

Sign-off measures power on the routed netlist with its extracted parasitics,
at the typical corner, with the activity of the bench's workload run at
800 ps (3,395 cycles). The compact slice read 73.1 mW, of which 55.9 mW were
its twelve SRAMs. The split below compares the two sign-off power reports
(``power/instances.tsv``) cell group by cell group, as
``scripts/power_split.py`` (``make power-split-lp``) groups them. The compact
figures come from its release 1.4 layout's sign-off, the low-power figures
from the recorded sign-off of build 3 (``runs/zsd_slice_1250_lp_closure.rst``).
The SRAMs have typical views only, so all figures are estimates.

.. list-table::
   :header-rows: 1

   * - group
     - compact slice
     - low-power slice
     - saving
   * - SRAM macros (12)
     - 55.880 mW
     - 45.062 mW
     - 10.818 mW
   * - memory clock gates (16)
     - none
     - 0.266 mW
     - -0.266 mW
   * - other clock gates (56, then 65)
     - 0.080 mW
     - 0.088 mW
     - -0.008 mW
   * - flops (5,550, then 5,553)
     - 7.789 mW
     - 5.775 mW
     - 2.013 mW
   * - clock tree and lead buffers
     - 4.110 mW
     - 2.827 mW
     - 1.283 mW
   * - other standard cells
     - 5.247 mW
     - 5.250 mW
     - -0.002 mW
   * - total
     - 73.106 mW
     - 59.269 mW
     - 13.837 mW (18.9%)

Of the saving, 10.8 mW is the SRAMs' and 3.0 mW the standard cells', the
memory gates' own 0.27 mW taken off. The standard cells save in the gated
registers' clock pins and in the leaf buffers that the tree no longer needs
for them. The specification's goal is 63.5 mW. The top read 269.2 mW against
its goal of 290 mW, four slices at 59.3 mW and 32.1 mW in the spine.

The SRAM share is the model's. The memory views charge 1.345 pJ for every
clock edge, so a stopped clock saves its full 3.36 mW a pin in each idle
cycle. A compiled SRAM that stops its own clock when its chip enable is low
would save only the clock input and the tree's leaf.

Each gate's enable in the workload
----------------------------------

``make check-lp-gates`` runs the bench on the low-power RTL with an assertion
at every SRAM, and counts for each gate the cycles in which its enable is
high. Slice 0 in the workload run (3,490 cycles):

.. list-table::
   :header-rows: 1

   * - gate
     - enable
     - enable high
     - SRAM power, compact / low-power
   * - entry banks 0 to 3, write
     - ``row_write``
     - 87.1%
     - 6.91 to 6.93 / 4.58 to 4.59 mW a bank, both ports
   * - entry banks 0 to 3, read
     - ``bank_read[b]``
     - 43.6%
     -
   * - weight banks of lanes 0 to 7
     - ``fire || weight_write``
     - 93.3 to 95.1%
     - 3.51 to 3.55 / 3.30 to 3.39 mW

In every one of the bench's twelve runs each gate clocked its SRAM in exactly
the cycles of its enable, with no missed and no extra cycle. Every SRAM stays
above the specification's 3 mW for the drop, the least being lane 6's weight
bank at 3.30 mW, so no ``power.macro_mw`` is added.

Register gates
--------------

The register groups were judged on the low-power slice's first sign-off (the
memory gates alone, 62.2 mW) and on the compact top's. Each flop's clock-pin
power was separated from the rest of its internal power by a fit over all
flops of the run against their CLK, QN and D toggle rates (0.578 fJ a CLK
toggle for ``SDFHx1``, about 1.45 uW a flop clocked every cycle). A group is
loaded in the cycles in which its RTL enable is true, read from a pin that
carries it (``in_valid``, ``alloc_valid``, an existing gate's ``ENA``) or,
where none does, from the Q pins' changes, which only bound it from below.

.. list-table::
   :header-rows: 1

   * - group
     - flops
     - power (clock pins)
     - clocked
     - loaded
     - decision
   * - ``u_input`` storage
     - 1,256
     - 1.90 (1.82) mW
     - every cycle
     - 10.9%
     - gated, a gate an entry
   * - ``u_slot_table`` tag, first row, age bits
     - 360
     - 0.53 (0.52) mW
     - every cycle
     - 10.9%
     - gated, one gate on ``alloc_valid``
   * - ``u_claim_queue`` entries
     - 192
     - 0.29 (0.28) mW
     - every cycle
     - about 22%
     - left: 0.2 mW, with an enable decided late in its cycle
   * - lanes' egress and buffer words, staging window
     - 1,952
     - 1.88 mW
     - 11 to 88%
     - as clocked
     - gated already
   * - spine egress register
     - 2,432
     - 5.48 (3.56) mW
     - every cycle
     - about 88%
     - left ungated

The input buffer's gates open in the cycle that writes their entry, and the
slot fields' gate with ``alloc_valid``. Both open during a core reset too,
although neither group holds a value that a reset clears. The spine's egress
register loads whenever a lane's egress gate is open, 86.7 to 88.2% of the
workload's cycles, and must clear to zero from the first reset edge, so a
gate would save at most 0.44 mW before its own cost. The two gated groups
saved 2.0 mW in the flops and 1.3 mW in the tree between the first sign-off
and the recorded one.

Not checked
-----------

The split rests on instance names for the clock tree (``clkbuf_*`` and the
lead buffers ``memory_clock_buffer_*``). The register fit and the load rates
are estimates on the typical corner, and the hold multiplexers that the
register gates leave in front of the D pins were not counted.
