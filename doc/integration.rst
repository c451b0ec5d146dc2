Ubinas-MRE integration notes
============================

Ubinas-MRE is a hard block of 469.9 x 293.76 um in ASAP7. It sits between
the switch's eight ingress pipes, which reach it on its west and east edges,
and the queue manager's eight enqueue ports, which it feeds on its south
edge. It is configured over APB. Its function, ports and registers are given
in Ubinas-MRE specification and Ubinas-MRE interface. These notes cover what
the chip needs to place, connect, time, reset, power and program it.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pins
     - Side
     - Placement
   * - clk
     - north
     - centre of the edge, the root of the block's H-tree
   * - rst_n
     - west
     - in the control row north of the spine, after pclk and presetn
   * - intake0 to intake3 (_valid, _ready, _data)
     - west
     - within the middle 80 um of the edge (the spine), pipes 0, 2, 3 and 1
       from north to south
   * - intake4 to intake7
     - east
     - within the middle 80 um of the edge, pipes 6, 4, 5 and 7 from north to
       south
   * - enq0 to enq7 (_valid, _ready, _data)
     - south
     - in port order from west to east, each bus about 58 um wide
   * - apb_*, pclk, presetn, scan_enable, scan_in[255:0]
     - west
     - one row north of the spine, 0.24 um apart
   * - scan_out[255:0]
     - west
     - one row south of the spine, 0.24 um apart

Pins on the west and east edges are on M4, and enq*, and clk on M7, off the
block's M7 straps. The block's LEF gives every pin's place. The block routes signals up to M7, and M8 and M9
carry its power grid, so the chip routes no signals across it.

Clocks and port timing
----------------------

.. list-table::
   :header-rows: 1

   * - Clock or interface
     - func mode
     - shift mode
   * - clk
     - 889 ps (1.125 GHz)
     - 10 ns
   * - pclk
     - 10 ns (100 MHz), asynchronous to clk
     - 10 ns
   * - intake data and valid in, ready out
     - 400 ps input and output delay
     - not timed
   * - enqueue data and valid out, ready in
     - 578 ps output and input delay
     - not timed
   * - APB, on pclk
     - 4.5 ns input and output delay
     - 4.5 ns
   * - scan_in, scan_out, scan_enable
     - scan_enable at 0
     - 4.0 ns input and output delay

Delays count from the mean arrival of the clock at the block's registers.
The block's insertion delay is at most 595 ps from the clk pin to any flop,
with at most 100 ps of skew. The block is timed with a BUFx2 driving each
input and 4 fF on each output. Clock uncertainty is 25 ps for setup and 10 ps
for hold.

The enqueue ports expect the queue manager to answer ready in the same cycle
in which it allocates a buffer cell, so enqK_ready arrives late (578 ps) and
the block leaves it only 311 ps inside. Both handshakes transfer on a clk edge
where valid and ready are both high, and ready never depends on valid in the
same cycle.

Resets
------

rst_n resets the core (clk) and presetn resets the APB slave (pclk). Both are
active low, may be asserted and released at any time, and are synchronized on
both edges inside the block. No port takes a transfer while the logic behind
it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clocks that must run
   * - rst_n
     - 64 clk cycles
     - clk and pclk
   * - presetn
     - 4 pclk cycles
     - pclk and clk
   * - both, at power-up
     - both of the above
     - both

At power-up both resets are held with both clocks running, and they may be
released in either order. Software reads the top STATUS register (address
0x8004) until CORE_UP is 1 before it accesses a slice. Slice accesses before
then fail with PSLVERR.

A core reset alone discards every descriptor and copy in flight and any list
write that has not landed. intakeK_ready and enqK_valid are low from the
fourth clk edge after rst_n falls at the latest, and every transfer is taken
whole or not at all. The lists survive, but SCHED and the other slice
registers return to their reset values, so software programs SCHED again. An
APB reset alone abandons the access in progress while traffic continues.

Software
--------

Each slice walks its own copy of the lists. A list that several pipes use is
written into each of their slices. The banks power up undefined, so every
node that a descriptor can reach is written before the first descriptor is
sent. A node is written by these accesses to the slice at address k x 0x1000
(slice k), each a full 32-bit write (apb_pstrb = 4'hF):

#. LIST_INDEX (0x008) takes the node number.
#. LIST_DATA (0x00C) and LIST_DATA_HIGH (0x010) take node bits 31:0 and
   33:32. Software sets bit 33 so that parity over bits 33:0 is even.
#. A write to LIST_WRITE (0x014) posts the node.
#. STATUS (0x000) is polled until WRITE_PENDING (bit 0) is 0.

A write is posted and completes at once, but it lands only when no walk in
flight points at the node. A second LIST_WRITE to the slice while WRITE_PENDING
is 1 fails with PSLVERR and is repeated later. Software must see
WRITE_PENDING clear before it sends descriptors that rely on the new node.
While every enqueue port accepts, a write lands within 524,352 clk cycles
(466 us) at the block's recirculation depth of 64, and usually within a few
cycles. While an enqueue port is held not ready, a write may stay pending
without bound. The APB bus is never held by it, and every other access
completes.

Recirculated passes take SHARE/256 of the slots that new descriptors also
want (SCHED bits 7:0, 128 after reset). A slice with nothing to recirculate
can lend its unused share to a row neighbour (LEND_WEST, LEND_EAST), and the
neighbour borrows up to its BORROW_LIMIT. The row neighbours are slices 0, 2, 4
and 6 in the north row and 1, 3, 5 and 7 in the south row, west to east.
Slices 0 and 1 have no west neighbour and slices 6 and 7 no east neighbour.
Software leaves LEND_WEST clear on slices 0 and 1 and LEND_EAST clear on
slices 6 and 7, because credit sent over those links is lost.

Power
-----

The block has one supply (VDD and VSS), analysed at 0.63 V at the slow
corner. It is
fed from a flip-chip bump array on its M9 straps, with a 50 um pitch for each
rail, VDD and VSS offset by half a pitch, and 16 um pads. A bump row of each
rail lies over each of the two macro rows, near the north and south edges of
the block, where the current density is about 4 W/mm2. Static drop inside the
block is at most 3% per rail, 0.5% in the slices and 2.5% in the top grid.
The package and the chip grid above the bumps are outside that budget.

Scan
----

Every flop except the synchronizer stages is on one of 256 chains of at most
256 flops. Scan bits 24k+23 to 24k carry the 24 chains of slice k (about 194
flops each), and bits 255 to 192 the 64 chains of the top (about 220 flops
each). Bit 255 carries the chain of the pclk flops and is timed against pclk.
Chains shift at 100 MHz with scan_enable at 1, which is also the test enable
of every clock gate. Scan flops have no asynchronous reset, and the chains
invert (ASAP7's scan flop has only QN).

Hand-off views
--------------

``make handoff`` writes the views of both levels into build/handoff/ from
their final databases, with a manifest of every file's size, checksum,
generator and commit. The slice's views come from its signed-off database.
The top of the second revision is not yet routed, so its views are not yet
hand-off views.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - layout of each level; the top's holds the slices
   * - LEF
     - abstract of each level
   * - Liberty
     - timing model of each level for SS, TT and FF, each written in a
       session with one corner, with the sign-off derates on the inputs'
       setup and hold
   * - netlist
     - Verilog of each level after routing, with and without supply pins and
       physical cells
   * - SPEF
     - parasitics of each level, one file, since the kit has one extraction
       rule set for every corner
   * - SDC
     - constraints of each level for func and shift; they source the
       sign-off tool's helper for the mean clock arrival

The partition budgets and the H-tree script with its tap-arrival and
neighbour-hold reports are handed over with the views. The block has not been
signed off. Its measured timing, area and IR drop are entered in Ubinas-MRE
specification, Measured figures, from the runs.
