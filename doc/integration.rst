Ubinas-MRE integration notes
============================

Ubinas-MRE is a hard block of 469.904 x 293.760 um in ASAP7, the top level
mre_top with eight hardened mre_slice instances. It sits between the switch's
eight ingress pipes, which reach it on its west and east edges, and the queue
manager's eight enqueue ports, which it feeds on its south edge. It is
configured over APB. Its function, ports and registers are given in
Ubinas-MRE specification and Ubinas-MRE interface. These notes cover what the
chip needs to place, connect, time, reset, power, test and program it.

The block is not signed off. The current top database is the clock-tree stage
of commit c123be3, the plan's second revision built through placement, clock
tree and global route but not yet routed. Every figure below names the run
that it comes from. A figure that needs the routed and signed-off top is
marked as not yet measured.

Pins
----

Every signal pin lies on the die boundary. The table is written by
``scripts/pin_table.tcl`` from the floorplan database of commit c123be3's
build, and its clock-tree stage gives the same table. Positions are pin
centres in um from the die's lower left corner, along y on the west and east
edges and along x on the south and north edges.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Count
     - From
     - To
     - Pitch
   * - clk
     - north
     - M7
     - 1
     - 234.960
     -
     -
   * - pclk, presetn, rst_n
     - west
     - M4
     - 3
     - 193.932
     - 194.412
     - 0.24
   * - apb_psel, apb_penable, apb_pwrite, apb_paddr[15:0], apb_pstrb[3:0],
       apb_pwdata[31:0]
     - west
     - M4
     - 55
     - 194.652
     - 207.612
     - 0.24
   * - apb_pready, apb_pslverr, apb_prdata[31:0]
     - west
     - M4
     - 34
     - 207.852
     - 215.772
     - 0.24
   * - scan_enable, scan_in[255:0]
     - west
     - M4
     - 257
     - 216.012
     - 277.452
     - 0.24
   * - scan_out[255:0]
     - west
     - M4
     - 256
     - 50.700
     - 111.900
     - 0.24
   * - intake0 (_valid, _ready, _data[127:0])
     - west
     - M4
     - 130
     - 169.260
     - 181.644
     - 0.096
   * - intake2
     - west
     - M4
     - 130
     - 154.284
     - 166.668
     - 0.096
   * - intake3
     - west
     - M4
     - 130
     - 139.260
     - 151.644
     - 0.096
   * - intake1
     - west
     - M4
     - 130
     - 124.284
     - 136.668
     - 0.096
   * - intake6
     - east
     - M4
     - 130
     - 169.260
     - 181.644
     - 0.096
   * - intake4
     - east
     - M4
     - 130
     - 154.284
     - 166.668
     - 0.096
   * - intake5
     - east
     - M4
     - 130
     - 139.260
     - 151.644
     - 0.096
   * - intake7
     - east
     - M4
     - 130
     - 124.284
     - 136.668
     - 0.096
   * - enq0 (_valid, _ready, _data[127:0])
     - south
     - M7
     - 130
     - 11.088
     - 49.488
     - 0.256
   * - enq1
     - south
     - M7
     - 130
     - 69.776
     - 107.920
     - 0.256
   * - enq2
     - south
     - M7
     - 130
     - 128.528
     - 166.672
     - 0.256
   * - enq3
     - south
     - M7
     - 130
     - 187.792
     - 225.936
     - 0.256
   * - enq4
     - south
     - M7
     - 130
     - 246.032
     - 284.176
     - 0.256
   * - enq5
     - south
     - M7
     - 130
     - 304.784
     - 343.184
     - 0.256
   * - enq6
     - south
     - M7
     - 130
     - 363.472
     - 401.616
     - 0.256
   * - enq7
     - south
     - M7
     - 130
     - 422.224
     - 460.624
     - 0.256

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - north
     - M7
     - 1
   * - west
     - M4
     - 1,125
   * - east
     - M4
     - 520
   * - south
     - M7
     - 1,040
   * - all
     -
     - 2,686

The spine between the two rows of slices spans y = 112.800 to 193.032 um,
and the eight intake buses lie within it. The APB, reset and scan inputs are
in one row north of the spine, in the order of the table from south to north,
and the scan outputs in one row south of it, with scan_out[0] nearest the
spine. Within an intake bus the pins run valid, ready, then data bits 0 to
127 from north to south, and within an enqueue bus from west to east. The
pipes of each side are ordered so that every bus turns off to its slice
without crossing the others.

Pins on M4 are 0.240 x 0.024 um and pins on M7 are 0.032 x 0.240 um. The
enqueue pins and clk keep off the block's M7 supply straps, so an enqueue bus
has a few gaps wider than its pitch. The block routes signals on M2 to M7, and
M7 to M9 carry its power grid, so the chip routes no signals across it. The
block has no supply pins (see Power).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - func mode
     - shift mode
   * - clk
     - north edge, M7
     - 889 ps (1.125 GHz)
     - 10 ns
   * - pclk
     - west edge, M4
     - 10 ns (100 MHz), asynchronous to clk
     - 10 ns

clk drives one BUFx24 (clock_root) about 3 um inside the north edge, the root
of the block's H-tree. The tree runs on M6 and M7 to a BUFx12f tap beside the
clock pin of each slice, and the top's own registers hang on branches fed
from its column nodes. pclk drives two BUFx12f cells near its pin and reaches
90 clock pins, the APB slave's registers and its synchronizers. Clock
uncertainty is 25 ps for setup and 10 ps for hold on both clocks.

The figures below are from the clock-tree stage of commit c123be3, with
placement parasitics and the slices by their Liberty views (H-tree report
cts_htree of that build, and a session on its cts.odb for the pin loads,
pclk and the mean arrivals).

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Target
   * - load on the clk pin (clock_root input and wire)
     - 2.2 to 2.8 fF
     - 2.7 to 3.3 fF
     -
   * - arrival at the eight slice clock pins (H-tree taps)
     - 337.1 to 339.8 ps
     - 215.9 to 217.8 ps
     - within 15 ps
   * - arrival at the top's 14,115 registers
     - 526.8 to 579.2 ps, median 556.2 ps
     - 312.1 to 362.7 ps, median 340.2 ps
     -
   * - arrival at the slices' registers (tap and the slice's own 177.4 to
       236.6 ps at SS, 103.6 to 142.7 ps at FF)
     - 514.5 to 576.5 ps
     - 319.4 to 360.5 ps
     -
   * - insertion from clk to any flop
     - 579.2 ps
     - 362.7 ps
     - 595 ps
   * - skew across the hierarchy
     - 64.8 ps
     - 50.5 ps
     - 100 ps
   * - mean clk arrival, the reference of the port budgets
     - 515.9 ps
     - 315.5 ps
     -
   * - load on the pclk pin
     - 5.0 to 6.2 fF
     - 5.9 to 7.1 fF
     -
   * - arrival at the 90 pclk clock pins
     - 161.1 to 171.7 ps
     - 83.7 to 88.7 ps
     -
   * - mean pclk arrival
     - 152.6 ps
     - 79.8 ps
     -

The global-route stage of the same commit reads at most 531.0 ps at SS and
302.0 ps at FF from clk, since its parasitics replace the placement estimate
of the clock nets. Insertion and skew on the routed and extracted top of this
revision are not yet measured. The second full pass, before the revision,
read 542.1 ps of insertion and 120.0 ps of skew flat across both levels (run
record top-full-pass).

Port budgets and drivers
------------------------

Every input and output delay counts from the edge of the port's clock at its
mean arrival at the block's registers, as the constraints place it once the
tree is built. An input delay is the time that the chip spends before the pin,
and an output delay the time that it needs after the pin. The chip must
therefore clock the registers that face these ports at about the block's mean
arrival (515.9 ps of clk at SS at the clock-tree stage), or take the
difference out of its own share. Minimum delays are 0 ps, so the block takes
an input that changes right after the edge, and its outputs stay stable up to
the edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - func, max
     - shift, max
     - Left inside, func
   * - intakeK_valid, intakeK_data
     - in
     - clk
     - 400 ps
     - 400 ps
     - 489 ps
   * - intakeK_ready
     - out
     - clk
     - 400 ps
     - 400 ps
     - 489 ps
   * - enqK_ready
     - in
     - clk
     - 578 ps
     - 578 ps
     - 311 ps
   * - enqK_valid, enqK_data
     - out
     - clk
     - 578 ps
     - 578 ps
     - 311 ps
   * - apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata, apb_pstrb
     - in
     - pclk
     - 4.5 ns
     - 4.5 ns
     - 5.5 ns
   * - apb_prdata, apb_pready, apb_pslverr
     - out
     - pclk
     - 4.5 ns
     - 4.5 ns
     - 5.5 ns
   * - scan_in[254:0], scan_out[254:0]
     - in, out
     - clk
     - 50 ps
     - 4.0 ns
     - 6.0 ns in shift
   * - scan_in[255], scan_out[255]
     - in, out
     - pclk
     - 50 ps
     - 4.0 ns
     - 6.0 ns in shift
   * - scan_enable
     - in
     - clk
     - held at 0
     - 4.0 ns
     - 6.0 ns in shift
   * - rst_n, presetn
     - in
     - asynchronous
     - see Resets
     - see Resets
     -

The scan ports carry no data in func mode, where they get a token 50 ps. The
sign-off limits hold the constraints to these budgets. Each maximum delay must
be at least the budget in the table and each minimum delay at most 0 ps, and
the locked limits cover intake and enqueue in func mode, APB in both modes and
the scan ports in shift mode. The block's own sign-off configuration adds the
same budgets for intake and enqueue in shift mode and the 50 ps of the scan
ports in func mode.

Every input, clk and pclk included, is timed as driven by a
BUFx2_ASAP7_75t_R, and every output with a load of 4 fF, in both modes. The
sign-off limits name the same driver and load for every port. The chip must
therefore drive each input at least as strongly as a BUFx2 beside the pin and
load each output with at most 4 fF, which in practice means a buffer beside
each pin on the chip's side.

rst_n and presetn enter two-flop synchronizers only. Each is bounded from its
pin to the synchronizer by one period of its clock (889 ps for rst_n in func
mode, 10 ns otherwise) and has no hold check, so the chip may change them at
any phase.

The enqueue ports expect the queue manager to answer ready in the same cycle
in which it allocates a buffer cell, so enqK_ready arrives late (578 ps) and
the block keeps only 311 ps inside. Both handshakes transfer on a clk edge
where valid and ready are both high, and ready never depends on valid in the
same cycle. At the clock-tree stage of commit c123be3 every enqueue path meets
setup at SS (ready +6.9 ps, copies +2.9 ps at worst), and hold misses at FF by
up to 24.6 ps on the readies (run record top-closure). Port timing of the
routed top is not yet measured. The slices' own budgets are given in
Ubinas-MRE specification, Partition budgets.

Resets
------

rst_n resets the core (clk) and presetn resets the APB slave (pclk). Both are
active low, may be asserted and released at any time, and are synchronized on
both edges inside the block by a two-flop mre_sync in their own domain. Every
flop resets synchronously, because ASAP7's scan flops have no asynchronous
clear. No port takes a transfer while the logic behind it is in reset.

The synchronized core reset drives a tree of reset registers, all one stage
after the synchronizer: one for each slice, which feeds the slice's own
boundary register, one for each input buffer, one for each port's arbiter,
one for each port stage and one for the control master. Every region of the
block therefore enters and leaves reset on the same edge. The ports are
closed by port-open registers: one for each intake port, which gates
intakeK_ready and the valid into slice K, and each port stage's valid
register, which drives enqK_valid and gates the ready that the stage sees.
They are cleared on the first edge after the synchronizer's output falls,
before any logic enters reset, and set one edge after every slice has left
reset. CORE_UP is set and cleared with them and crosses to pclk through its
own mre_sync.

.. list-table::
   :header-rows: 1

   * - clk edge
     - After rst_n falls
     - After rst_n rises
   * - 1
     - the synchronizer's first stage takes the pin
     - the synchronizer's first stage takes the pin
   * - 2
     - the synchronizer's output falls
     - the synchronizer's output rises
   * - 3
     - the reset registers fall, and the port-open registers, the port
       stages' valid registers and CORE_UP are cleared. intakeK_ready and
       enqK_valid are low from here
     - the reset registers rise
   * - 4
     - the top's logic takes its reset values, and the slices' boundary
       registers assert their reset
     - the top's logic runs, and the slices' boundary registers release
       their reset
   * - 5
     - the slices' logic takes its reset values
     - the slices' logic runs, the port-open registers and CORE_UP are set,
       and intakeK_ready rises on this edge

Edges count from the first clk edge after the pin changes. Each event comes
one edge later when the synchronizer's first stage needs an edge to resolve.
The APB side sees CORE_UP rise within 4 pclk cycles after edge 5.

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

The rst_n minimum lets the APB side see CORE_UP fall and complete a waiting
access with PSLVERR before CORE_UP can rise again, and the presetn minimum
covers its synchronizer and the first edge of reset behind it (Ubinas-MRE
specification, Reset lengths and effects). At power-up both resets are held
with both clocks running, and they may be released in either order. Software
reads the top STATUS register (address 0x8004) until CORE_UP is 1 before it
accesses a slice.

A core reset alone discards every descriptor and copy in flight and any list
write that has not landed, and every transfer is taken whole or not at all.
The lists and their last flags survive, but SCHED and the other slice
registers return to their reset values, so software programs SCHED again. An
APB reset alone abandons the access in progress while traffic continues, and
the first access after presetn rises waits with apb_pready low until the core
side is idle.

APB access
----------

The APB slave is APB4 on pclk. An access completes when apb_pready is high in
its access phase, after any number of wait states. Every register is 32 bits
and written whole with apb_pstrb = 4'hF, and apb_paddr[1:0] are ignored. With
apb_paddr[15] set the access goes to the top registers, ID at 0x8000
(0x4D524501) and STATUS at 0x8004, which are answered in the pclk domain and
work while the core is in reset. Otherwise apb_paddr[14:12] selects slice k,
whose registers start at k x 0x1000. An access to a slice register completes
within 12 pclk cycles of its setup phase.

.. list-table::
   :header-rows: 1

   * - Access
     - Outcome
   * - write with apb_pstrb other than 4'hF
     - fails with PSLVERR and has no effect
   * - slice access while CORE_UP is 0
     - fails with PSLVERR and has no effect
   * - slice access waiting when the core enters reset
     - completes with PSLVERR when the APB side sees CORE_UP fall, within 5
       pclk cycles after rst_n falls. This is the one failed access that may
       have an effect: a LIST_WRITE so completed may have been posted and
       landed, since the slice posts it when the access reaches it, and APB4
       allows a write that returns an error to have updated its target.
       Software reads the node back or writes it again once CORE_UP is 1
   * - unmapped offset, or write to a read-only register
     - fails with PSLVERR
   * - read of a write-only register
     - returns 0 and does not fail
   * - LIST_WRITE to a slice whose WRITE_PENDING is 1
     - fails with PSLVERR at once and has no effect

Each slice walks its own copy of the lists. A list that several pipes use is
written into each of their slices. The banks power up undefined, so every
node that a descriptor can reach is written before the first descriptor is
sent. A node is written by these accesses to slice k:

#. LIST_INDEX (0x008) takes the node number.
#. LIST_DATA (0x00C) and LIST_DATA_HIGH (0x010) take node bits 31:0 and
   33:32. Software sets bit 33 so that parity over bits 33:0 is even.
#. A write to LIST_WRITE (0x014) posts the node.
#. STATUS (0x000) is polled until WRITE_PENDING (bit 0) is 0.

A list write is posted and completes at once, but it lands only when no walk
in flight points at the node. The slice posts the write when the access
reaches it, so the node can be written before the access completes.
STATUS.WRITE_PENDING is 1 from the posting until the node is written. A second
LIST_WRITE to the slice in that time fails with PSLVERR and is repeated later,
so the APB bus is never held by a pending write and every other access
completes. Software must see WRITE_PENDING clear before it sends descriptors
that rely on the new node. While every enqueue port accepts, a write lands
within 524,352 clk cycles (466 us) at the block's recirculation depth of 64,
and usually within a few cycles. While an enqueue port is held not ready, a
write may stay pending without bound.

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
corner. It is fed from a flip-chip bump array directly on its M9 straps. The
top's database has no VDD or VSS port, so its abstract carries no supply
pins, and the bumps connect to the block only at the feed points below.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Straps
   * - M9
     - vertical
     - 1.9 um, VDD and VSS alternating every 5 um
   * - M8
     - horizontal
     - 1.6 um, 2.0 um over the macro rows, VDD and VSS alternating every 5 um
   * - M7
     - vertical
     - 0.544 um, VDD and VSS alternating every 5.4 um, landing on the slices'
       M6 supply pins

Each rail has a bump array of 50 um pitch, VSS offset from VDD by half a
pitch in x and y. Each bump has a 16 um pad and feeds its rail at the four
crossings of the rail's M8 and M9 straps under the pad, 5 um on either side of
its centre. The table gives the array of the power grid stage in commit
c123be3's build.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - Centres, x
     - Centres, y
     - Feed points
   * - VDD
     - 54
     - 22.452 + 50i um, i = 0 to 8
     - 29.540 + 50j um, j = 0 to 5
     - 216
   * - VSS
     - 45
     - 47.452 + 50i um, i = 0 to 8
     - 54.540 + 50j um, j = 0 to 4
     - 180

The VDD rows at y = 29.5 and 279.5 um and the VSS rows at 54.5 and 254.5 um
lie over the two macro rows near the south and north edges, where the current
density is highest (about 4 W/mm2).

The currents below come from the static analyses of the last sign-off runs.
The top's is the second full pass, before the revision, whose die was
454.352 x 277.440 um with the same array of 54 VDD and 45 VSS bumps placed
7.776 um further west and 12 um further south. The current of a bump is the
sum, over its feed points, of the current in the grid segments that leave
them.

.. list-table::
   :header-rows: 1

   * - Level and run
     - Power at SS
     - Current per rail
     - Per feed
   * - mre_top, sign-off of the second full pass (workload activity)
     - 347.2 mW
     - 551.1 mA
     - VDD 10.2 mA a bump on average, 30.3 mA at most. VSS 12.2 mA on
       average, 30.5 mA at most, the largest over or beside the macro rows
   * - mre_slice, sign-off of its final database
     - 40.6 mW
     - 64.5 mA
     - 34 M6 supply pins a rail, at most 5.1 mA (VDD) and 5.6 mA (VSS) on one
   * - mre_top of this revision
     - not yet measured
     - not yet measured
     - not yet measured

Static drop is at most 3% per rail across both levels, shared as 0.5% in the
slices and 2.5% in the top grid, since the two add. The slice's sign-off reads
0.45% on VDD and 0.49% on VSS, and the second full pass of the top read 2.28%
on VDD and 2.43% on VSS. The last full sign-off run of a top of this revision,
on the ECO of a62e06e on d8a18b0, read 2.304% on VDD and 7.73% on VSS (8.21%
with the slice), which stays an open item until a full sign-off run of a top
reads the drop within its share. The package and the chip grid above the bumps
are outside that budget.

Scan
----

Every flop except the synchronizer stages is on one of 256 chains. Each chain
holds one clock domain and ends on a pair of top ports of the same index.

.. list-table::
   :header-rows: 1

   * - Chains
     - scan_in and scan_out bits
     - Clock
     - Count
     - Flops each
   * - slice k, k = 0 to 7
     - 24k to 24k+23
     - clk
     - 8 x 24
     - 193 or 194 (4,648 a slice)
   * - top, spine
     - 192 to 225
     - clk
     - 34
     - 218 or 219
   * - top, port stages in the south margin
     - 226 to 254
     - clk
     - 29
     - 230 or 231
   * - top, APB slave
     - 255
     - pclk
     - 1
     - 82

The slice's chains are those of the build of its final database, and the
top's those of the placement stage that commit c123be3's build shares. The longest chain
holds 231 flops, against a limit of 256, and the block holds 51,377 scan
flops in all.

In shift mode scan_enable is 1 and clk and pclk both run at 100 MHz (10 ns),
each chain on its own clock. scan_enable is also the test enable of every
clock gate, so every register shifts. Scan inputs and outputs have 4.0 ns
budgets against the mean arrival of their chain's clock, and scan_enable 4.0
ns against clk. In func mode scan_enable must be held at 0. Scan flops have
no asynchronous reset, and each passes its chain on from QN (ASAP7's scan flop
has no Q), so the data inverts at every flop. The memories are not on the
chains.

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
     - layout of each level, the top's with the slices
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
     - constraints of each level for func and shift, which source the
       sign-off tool's helper for the mean clock arrival

The partition budgets and the H-tree script with its tap-arrival and
neighbour-hold reports are handed over with the views. Measured timing, area
and IR drop are entered in Ubinas-MRE specification, Measured figures, from
the runs.

Open items
----------

Each row of the project's list of open items (signoff/pending) stands until a
sign-off run passes it. The figures are those of the run records named there.

.. list-table::
   :header-rows: 1

   * - Key
     - Open item
   * - mre_top:slack
     - The last sign-off of a top of this revision, the ECO of a62e06e on the
       routed top of d8a18b0, missed setup by 165.3 ps at SS and hold by
       5.2 ps at FF. Later routed tops read -37.4 to -45.6 ps setup at SS
       before their ECO, and no ECO of the current flow has reached sign-off.
   * - mre_top:routing
     - Every detailed route of the top since e686dfb ends with a few M6
       shorts of long nets 1.5 to 3.5 um inside a slice's west or east edge.
   * - mre_top:lvs
     - One short, from those M6 shorts, on the final top of a1b9095.
   * - mre_top:electrical
     - 2,920 pins over the kit's 320 ps slew at SS at the last sign-off (the
       port stages' scan enables); 698 on the routed top of 5f7e875.
   * - mre_top:ir
     - Static drop at the last full sign-off run of a top: 2.304% on VDD and
       7.73% on VSS against the top's 2.5%.
   * - mre_top:record
     - The revision changed the die, the cells and the power against the
       recorded run of the second full pass; its run is recorded once it
       passes.
   * - flat_func_SS, flat_shift_SS
     - Flat setup across both levels at SS: -176.4 ps in func and -136.5 ps
       in shift at the last sign-off; -22.4 ps and -4.9 ps on the ECO of
       969de3f on routed 5f7e875, which is not a final database.
   * - flat_func_FF, flat_shift_FF
     - Flat hold at FF: -2.3 ps in both modes at the last sign-off; met on
       the ECO of 969de3f on routed 5f7e875, which is not a final database.
   * - ir_drop
     - Static drop of both levels: 8.21% against 3% at the last full sign-off
       run of a top (slice 0.49%, top 7.73%).
