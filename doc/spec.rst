Ubinas-MRE specification
========================

Ubinas-MRE is the multicast replication engine of a 12.8 Tb/s switch. It takes
multicast descriptors from the switch's eight ingress pipes, walks the copy
list that each descriptor names and hands one copy for each list node to the
queue manager's eight enqueue ports. It is built in ASAP7 and runs at
1.125 GHz (889 ps).

Each ingress pipe feeds one slice (mre_slice), a hardened partition that is
placed eight times. A slice reads one node of a copy list per pass and emits
one 128-bit copy per pass. A descriptor whose list continues is written to the
slice's recirculation queue with a cursor to the next node, and it competes
for a later pass slot alongside new descriptors. The top level (mre_top)
carries the copies of all eight slices through an 8x8 crossbar to the enqueue
ports. It also holds the APB slave, the reset logic and the clock H-tree.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Planned cells
     - Macros
   * - mre_slice
     - u_slice0 to u_slice7
     - 19,000 each
     - four fakeram7_256x34 (list banks), two fakeregfile_64x64
       (recirculation queue)
   * - mre_top
     - 1
     - 18,000 of its own
     - the eight slices

The cell counts are estimates until the first synthesis. RVT is the primary
threshold voltage (flops, clock buffers, taps and fill), and LVT and SLVT
cells are used where slack needs them, up to 32% of all cells.

The ports, the descriptor and node formats, the copy and ordering rules, the
registers and the outcome of every pair of requests that can meet are given in
Ubinas-MRE interface. This document refers to them by section and does not
repeat them. The chip-level view is in Ubinas-MRE integration notes.

Throughput
----------

Each slice completes one pass per cycle, whether the pass belongs to a new or
to a recirculated descriptor, and every pass emits one copy unless its node
fails parity. Eight slices therefore emit up to 9 G copies/s, which equals the
capacity of the eight enqueue ports (8 x 1.125 G copies/s).

The crossbar serves only the oldest copy of each slice (see Copy handoff and
crossbar). Copies of different slices that want one port take turns while
other ports can stand idle, so the full figure is reached only by traffic
whose slices never compete for a port. The testbench measures throughput on such traffic (FIGURE
copies_per_cycle) and reports a figure under random ports as well (FIGURE
copies_per_cycle_uniform). That run's traffic is a few fixed lists: each
slice holds three, a two-node list, its second node as a one-node list and
one other one-node list, whose nodes' ports are drawn at random once, when
the lists are loaded, and each descriptor names one of the three at random.
A slice's copies therefore go to at most three ports, and the figure is not
that of independent uniform ports. With every slice saturated and each
copy's port uniform and independent, head-of-line blocking limits an 8x8
crossbar to about 0.618 x 8 = 4.95 copies per cycle (see Crossbar, port
registers and port stages).

Slice pipeline
--------------

A pass takes the stages below. Stage I to stage E and the copy output
register are in the slice, and X, G, Q and P are in the top. The edge column
numbers the clk edge that loads each stage's register, counted from the edge
on which the intake takes the descriptor, which is edge 0.

.. list-table::
   :header-rows: 1

   * - Stage
     - Edge
     - Register loaded
     - Work
   * - I
     - 0
     - intake boundary register, on the transfer edge itself
     - intake skid buffer, two entries, registered ready
   * - A
     - 1
     - A register, list bank inputs
     - admission (busy and last-flag lookup, holds, share, reservations),
       bank address
   * - M
     - 2
     - M register, with the bank sampling its inputs
     - list bank access, hazard compare of a write in its own slot
   * - N
     - 3
     - node register
     - node read out of the bank
   * - E
     - 4
     - copy FIFO, queue entry, busy bits
     - parity and hop checks, copy build, recirculation write, busy clear
   * - copy output
     - 5
     - copy output register (copy_out_valid, copy_out_data)
     - the oldest copy leaves the copy FIFO when a credit is held
   * - X
     - 6
     - crossbar input buffer head and requests (top)
     - requests cross the spine to the arbiters
   * - G
     - 7
     - grant and pop registers at the spine centre (top)
     - round-robin arbitration
   * - Q
     - 8
     - port register at the spine centre (top)
     - crossbar select, buffer pop, credit return to the slice
   * - P
     - 9
     - port stage entry and valid register under the port's pins (top)
     - the copy crosses the south row. Drives enqK_valid and enqK_data

Without contention the first copy of a descriptor is on the enqueue pins after
edge 9, and with enqK_ready high the enqueue port takes it on edge 10. The
latency is 9 cycles, counted from the edge on which the intake takes the
descriptor to the edge that puts the copy on the enqueue pins (FIGURE
first_copy_latency_cycles, with the descriptor sent into an idle engine). The
bound is 12 cycles, so three cycles are spare. Stage G is the spine register
that DR-13 allows, because a request, the arbitration, the grant and the
128-bit select do not fit in one cycle across the spine. Stage P was added
after the first full pass, whose enqueue ready crossed the south row and then
fanned out through a buffer tree (see Crossbar, port registers and port
stages). A further stage is added only where placed timing needs it, for
example a separate busy lookup ahead of stage A (DR-7), and every added stage
is entered in the table above.

Every resource that a pass needs is reserved at admission: one copy FIFO entry
and, for a new descriptor, one recirculation queue entry. A recirculated
descriptor keeps its own queue entry until its pass reaches stage E, so a
recirculated pass never waits for space. Nothing after stage A stalls, and the
pipeline registers have no stall enable.

Admission
---------

Each cycle the admission scheduler gives the pass slot to a control access,
the intake head, the recirculation head or nobody.

Eligibility
~~~~~~~~~~~

A control access takes the slot first. It is either a pending control read of
a list node, or the pending list write when the previous cycle's compare found
no cursor at its node (see List writes and the cursor hazard). A control slot produces no copy and
reserves nothing.

The intake head is eligible when all of the following hold:

* its bucket's busy bit is clear
* no list write is pending to its head node
* no pending write has waited 64 cycles (STATUS.WRITE_HOLD is 0)
* a recirculation queue entry and a copy FIFO entry are free

A held descriptor blocks the intake behind it, so descriptors of one pipe
start in arrival order.

The recirculation head, the older entry of the two-entry prefetch buffer, is
eligible when a copy FIFO entry is free. The prefetch buffer is refilled from
the recirculation queue so that one recirculated descriptor can be taken every
cycle. A queue entry is never read in the cycle in which it is written. A
walk pushed at stage E enters the prefetch buffer on the next edge when it
has room, and is eligible from then, so a lone walk makes a pass every five
cycles. The intake head is eligible in the cycle after its transfer edge.

When both heads are eligible, the share rule below picks one. When only one
is eligible, it takes the slot.

Bucket ownership
~~~~~~~~~~~~~~~~

The slice keeps a busy bit for each of the 512 flow buckets and a flop copy
of the last flag of each of the 1,024 nodes. In stage A the intake head's
bucket is looked up in the busy bits and its head node in the last flags, both
from registered values.

A new descriptor whose head node is not last carries an owner flag and sets
its bucket's busy bit from the A register, one edge after the edge that admits
it. Only the final pass of that descriptor clears the bit, at stage E, whether
the walk ends on a last node, on a parity error or on a loop error. A
single-copy descriptor never recirculates. It neither sets nor clears the bit,
so a stream of them in one bucket runs at one pass per cycle (DR-6). Because
the bit lands one edge late, the bucket of an owning descriptor admitted in the
previous cycle counts as busy in stage A, so a second descriptor of that
bucket admitted in the next cycle is held (DR-7). A single-copy admission does
not count, so single-copy streams keep their rate.

If the last-flag lookup is ever moved into a stage of its own, a head whose
node was written on the edge that ends the lookup must be held for one more
cycle, or a one-node head that the write extends is taken as single-copy and
can be overtaken by a later descriptor of its bucket. The pipeline model
found this case.

The last flags are written with every list write, on the same edge and with
the same final write enable as the list bank. They have no reset, because the
lists survive a core reset and the flags must go on matching them (R2-6).

Recirculation share
~~~~~~~~~~~~~~~~~~~

Each slice has a 10-bit token count, cleared by the core reset. SHARE,
LEND_WEST, LEND_EAST and BORROW_LIMIT are fields of the slice's SCHED register.
Every cycle the count is updated as follows, where pay is 256 if a
recirculated pass was admitted in the cycle and 0 otherwise::

   kept   = min(SHARE, max(0, 512 - count))
   spare  = SHARE - kept
   count1 = max(0, count + kept - pay)
   count' = count1                                              if count1 >= BORROW_LIMIT
   count' = min(count1 + credit_w_in + credit_e_in, BORROW_LIMIT) otherwise

With both heads eligible, the recirculated one wins if and only if the count
is 256 or more. Recirculated passes then take SHARE/256 of the contested
slots. credit_w_in and credit_e_in are the credit words driven on the two
links two cycles earlier: credit driven in cycle y is held in the slice's
boundary flop, then in a second register, and enters the count in the update
of cycle y+2.

Lending and borrowing
~~~~~~~~~~~~~~~~~~~~~

A slice whose recirculation queue is empty (QUEUE_COUNT is 0) lends its spare
share when LEND_WEST or LEND_EAST is set. The spare is sent on one enabled
link and the other link sends 0. When both are set, the links alternate from
one lending cycle to the next, starting with west after the core reset. A
cycle that lends a spare above 0 with both bits set turns the alternation,
and no other cycle does. When neither is set, or the queue is not empty, the
spare is discarded.

A credit word is the amount lent in a cycle, at most 255 because SHARE is 8
bits. It leaves from a boundary flop one cycle after the cycle that computed
it. Credit driven on a link in cycle y is held in the neighbour's boundary
flop and then in a second register, and enters the neighbour's count in the
update of cycle y+2. What does not fit under the neighbour's BORROW_LIMIT is
discarded. Credit is therefore never created or duplicated, only lent or
lost.

Row neighbours are slices 0, 2, 4 and 6 in the north row and 1, 3, 5 and 7 in
the south row, west to east. The top ties credit_w_in of slices 0 and 1 and
credit_e_in of slices 6 and 7 to zero and leaves the matching outputs
unconnected, so credit lent over an outer link is lost.

List writes and the cursor hazard
---------------------------------

A list write must not land while a walk in flight has its cursor at the
written node. Each slice has one pending write register for this.

Posting and issue
~~~~~~~~~~~~~~~~~

A LIST_WRITE access posts {LIST_DATA_HIGH, LIST_DATA} for node LIST_INDEX into
the pending write register and completes at once. The slice posts the write
when the access reaches it, so the node can be written before the access
completes. STATUS.WRITE_PENDING is 1 from the posting until the node is
written. Every cycle the pending node n is compared with every cursor of a
walk that has started. The write is issued as a control slot only when the
previous cycle's compare found no match. In the slot's M cycle n is compared
again, and a match cancels the bank's write enable and the last-flag write.
The write stays pending and retries.

The compare covers the following cursors:

* the cursors of the valid recirculation queue entries
* the cursors in the prefetch buffer
* the node that the A register addresses, which catches a descriptor admitted
  in the cycle the write was posted
* the next-node field in the node register (stage E)
* the next-node field coming out of the list bank from the pass one slot
  ahead, in the write's own M cycle

A register added between the node register and the queue's cursor flops joins
the list. The last compare is the one that must finish in the same cycle as
the bank read (see Sizes and margins).

Descriptors still in the intake are not compared. The head hold keeps any
descriptor whose head is n out of stage A until the write lands, and one
admitted in the posting cycle is caught in the A register. Comparing the
intake as well would deadlock. A descriptor with head n waiting at the intake
head would block the write, while the head hold blocked the descriptor, and
both the pipe and the APB bus would stop (DR-1).

Write hold
~~~~~~~~~~

A write to a node in the middle of a busy list can be blocked indefinitely by
steady traffic, because new walks keep arriving at the node (DR-2). Once a
write has waited 64 cycles, STATUS.WRITE_HOLD is set and new descriptors are
held until it lands. Recirculated passes go on, so the walks in flight drain.

While every enqueue port accepts a copy in each cycle in which it offers one,
a pending write lands within 64 + RECIRC_DEPTH x 1,024 x 8 cycles (524,352
cycles, or 466 us, at RECIRC_DEPTH 64). The bound is derived as follows.

* After 64 cycles no new walk starts. At most RECIRC_DEPTH walks are in
  flight, one for each queue entry, and each has made its first pass, so at
  most RECIRC_DEPTH x 1,023 passes remain.
* A pass needs a copy FIFO entry, which is freed when its copy leaves for the
  top. A slice's oldest copy waits at its port's round-robin arbiter for at
  most the seven other slices, so the slice sends a copy at least every 8
  cycles and its passes go on at least at that rate. Control slots do not
  slow this, because slots are not the limit at that rate.
* Once no cursor is at n, the write issues and lands within three cycles. The
  RECIRC_DEPTH x 8 cycles of the passes that cannot remain cover this and the
  drain of the pipeline.

While an enqueue port is held not ready, the wait has no bound. The copies for
that port fill their slices' input buffers, the copy FIFO fills and no pass is
admitted, so a cursor at n can stay there. The APB bus is never held by this
(R2-4). The write's own access does not wait for the write to land. A second
LIST_WRITE to the same slice while WRITE_PENDING is 1 completes with PSLVERR
and has no effect, and the slice decides this at once rather than waiting for
the pending write. Every other access completes within the bound given under
Register path, because a control slot has priority and needs no copy FIFO
entry.

Write visibility
~~~~~~~~~~~~~~~~

A posted write is not visible to walks until it lands. A walk that reaches
the node before then reads the old node. LIST_READ and LIST_READ_HIGH of the
pending node return the pending value, and of any other node the bank's value.
Software must see WRITE_PENDING clear before it sends descriptors that must
walk the new node (R2-1). A core reset discards a write that has not landed.

Parity and loop errors
----------------------

Stage E checks the node's even parity over bits 33:0. A node that fails
produces no copy and ends the walk. The pass clears the busy bit if the walk
owns it, increments PARITY_ERRORS (saturating at 0xFFFF) and records the node
in PARITY_NODE. Its copy FIFO and queue reservations are released.

Each walk counts its passes. A walk whose 1,024th pass reads a node that is
not last emits that pass's copy and then ends with a loop error. The pass
clears the busy bit if the walk owns it, increments LOOP_ERRORS (saturating)
and records the walk's head node, descriptor bits 9:0, in LOOP_HEAD. When the
1,024th node also fails parity, the parity error takes precedence. No copy is
emitted and only PARITY_ERRORS counts.

A parity error can come only from a bit flip in a bank or from software that
wrote a node with wrong parity. The design does not compute parity on writes.

Copy handoff and crossbar
-------------------------

Copy handoff
~~~~~~~~~~~~

Stage E writes each copy into the slice's eight-entry copy FIFO, which feeds
the copy output register (copy_out_valid, copy_out_data) at the slice
boundary. The copy enters the FIFO at stage E (edge 4 of the latency table)
and reaches the output register on the next edge (edge 5) when a credit is
held, because a copy is sent only from a non-empty FIFO.

The slice sends a copy only while it holds a credit for the top's five-entry
input buffer beside it. It starts with 5 credits after reset, spends one for
each copy and regains one for each copy_out_credit pulse, which the top sends
from a flop for each freed buffer entry. Neither side waits on a ready that
crosses the boundary in the same cycle, which would lose or repeat copies or
halve the rate (DR-4).

The credit loop takes 5 cycles. The copy output register is loaded on edge t
and the input buffer on t+1. The grant and pop registers are loaded on t+2 at
the earliest, and the copy leaves the buffer on t+3, when the port register
(stage Q) takes it and the top's credit flop is loaded. The slice's credit boundary flop holds the credit after t+4. A
credit held in that boundary flop can be spent in the same cycle, so the copy
output register can be loaded again on t+5 and 5 credits (XBAR_BUFFER_DEPTH)
carry one copy per cycle. A slice that counts the credit only one edge later
sends 5 copies in 6 cycles. Four copy FIFO entries would cover the reservation
from stage A to the output register. The other four absorb credit gaps.

Crossbar, port registers and port stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice's copies enter its input buffer in the spine beside the slice. The
oldest copy waits in a head register of its own, which drives the crossbar
wires to the eight port registers at the spine centre, and the other four wait
behind it in a ring. From flops the buffer sends the arbiters two requests, one
for the head copy and one for the copy behind it. Each is the copy's enqueue
port (egress port bits 7:5) decoded one-hot, or 0 where there is no such copy.

Each enqueue port has a round-robin arbiter at the spine centre, so a request
and its grant each cross at most half the spine (DR-13). Without this a
request and grant between slice 0 and port 7 cross about 830 um in one cycle.
Even at the centre, a request, the arbitration, the grant and the 128-bit
select do not fit in one cycle at the slow corner, so the arbiter's result is
registered there (stage G), in four copies of the grant for each port, one for
each quarter of the copy's 128 bits, and a granted flag. Each slice has a pop
register that holds the OR of that slice's grants. In the next cycle the grant
copies select the slice's head into the port register beside the arbiter
(stage Q), and the pop register removes the head from the buffer on the same
edge and sends its credit back. A head therefore crosses at most half the
spine to its port register (R3-2).

A head granted in one cycle is popped only at the end of the next, so its
request is still in the buffer's head request during that cycle. For a slice
whose pop register is set, every arbiter therefore uses the request of the
copy behind the head instead. That copy becomes the head on the same edge on
which the granted one leaves, and a grant to it selects and pops it one cycle
later. No copy is granted twice or skipped, and a slice that keeps winning
sends one copy per cycle. The buffer prepares both requests for either value
of pop, so the pop, which arrives late from the spine centre, only picks
between them.

Each port has a port stage in the die's south margin, directly under its pins.
It is a FIFO of ENQ_DEPTH (6) entries with one-hot write and read pointers.
The copy runs from the port register along the spine and across the south row
to the entry at the write pointer as a plain register-to-register path with
the whole period, about 340 um at most. The copy's valid bit is loaded in the
port stage from the granted flag, on the same edge as the port register, so
that it starts beside the write pointer, the count and the entries' clock
gates that it drives. The pins show the entry at the read
pointer through a one-hot multiplexer, and enqK_valid comes from the stage's
valid register. The read pointer is kept in eight copies, and each copy selects
16 bits of enqK_data. With four copies of 32 bits, each pointer bit needed two
buffers, about 77 ps of the copy path at placement.

enqK_ready reaches only the read pointer copies, the entry count and the valid
register, 52 flop inputs beside the pins. For each of them the stage prepares
both outcomes of the handshake from registers, with the reset folded in, and
the ready only selects between them at the D pin. It never reaches the
crossbar, the arbiters, a 128-bit load enable or a clock gate enable, which
suits the 311 ps left inside the block (see Enqueue interface). The entry at
the read pointer stays on the pins until a cycle with enqK_ready high, so no
copy is lost or repeated when ready falls (DR-3).

The arbiter grants its port only against a credit for a free entry of the port
stage. It starts with ENQ_DEPTH credits after reset and spends one on each
grant. The port stage returns one credit for each pop from a credit register,
which is loaded when the first read pointer copy has moved, so the ready pin
stays off it. The credit crosses the south row and the spine to a receiving
register at the arbiter, which counts from the next cycle. ENQ_DEPTH is the
turnover of one entry counted edge by edge (R3-1):

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - p
     - the queue manager takes the copy at the read pointer, and the read
       pointer moves
   * - p+1
     - the port stage's credit register is set
   * - p+2
     - the arbiter's receiving register is set, and the credit can be spent
   * - p+3
     - grant copies loaded (stage G)
   * - p+4
     - port register loaded (stage Q)
   * - p+5
     - the copy is written into the freed entry (stage P)
   * - p+6
     - the refill can be taken by the queue manager

One entry turns over in 6 cycles, so 6 entries carry one copy per cycle on a
port whose enqK_ready stays high. With 5 entries such a port would carry 5
copies in 6 cycles, and with 4 entries 4 in 6. The testbench checks one copy
per cycle with one slice sending every copy to one port.

Only the oldest copy of each slice competes. Under uniform random ports, head
of line blocking limits an 8x8 crossbar of this form to about 62% of its ports
(Karol, Hluchyj and Morgan, "Input versus output queueing on a space-division
packet switch", IEEE Transactions on Communications, 1987), about 5 copies per
cycle for the engine. The requirements fix the crossbar's form and size, so
the structure is kept (DR-5). Copies of one slice for one port leave in the
order in which the slice emitted them.

Register path
-------------

The APB slave runs on pclk. Top registers (ID, STATUS) are answered in the
pclk domain, and so are accesses that fail on apb_pstrb or on CORE_UP. Top
registers and accesses that fail in the pclk domain complete with no wait
state once presetn has passed its synchronizer. Every other access crosses to
the core over one request and acknowledge handshake to the control master,
which runs on clk and has one access outstanding to one slice at a time.

The handshake has four phases on levels. The APB side raises req and holds
the address (slice number and apb_paddr[11:2]), write data and direction
stable until it sees ack. The control master issues the access to the slice
on the control port (see Ubinas-MRE interface, Slice ports), captures
ctl_rdata and ctl_error with ctl_done, holds them stable and raises ack. The
APB side completes the access, drops req, and the master drops ack. req, ack,
a core busy level and CORE_UP each pass through a two-flop mre_sync in the
receiving domain. The held buses are not synchronized. They are bounded by a
maximum delay of one clk period with latency ignored, and their hold checks
are false paths, because the two synchronizer stages keep them stable for
longer than that before they are used.

The slice decides errors on its own offsets: unmapped offsets, writes to
read-only registers and a second LIST_WRITE while a write is pending. The top
decides apb_pstrb errors and CORE_UP errors. A list read takes a control slot,
which has priority over passes, so the core side answers within 16 clk cycles
of the request reaching the control master. An access to a slice register
completes within 12 pclk cycles of its setup phase, counting the return to
zero of the previous access's handshake. An access cut by a core reset
completes within 5 pclk cycles after rst_n falls.

APB reset and the handshake (R2-2):

* In APB reset req drops to 0. The control master cancels an access that it
  has not yet issued to a slice and finishes one that it has issued, without
  raising ack. A slice access is short and bounded, so this ends quickly.
* The master drives the busy level while an access is issued. After presetn
  rises, the APB side waits for the synchronized busy and ack to be 0 before
  it raises its first request, and apb_pready stays low meanwhile.
* If the core enters reset while an access waits for it, the APB side
  completes the access with PSLVERR when the synchronized CORE_UP falls and
  drops req. The master, reset itself, starts again only on a fresh rising
  req, never on a level that was high through its reset.
* A failed access has no effect, with one exception. A LIST_WRITE that
  completes with PSLVERR because the core entered reset may have been posted
  and landed, since the slice posts it when the access reaches it and the
  write can land within three cycles, while the acknowledge is still
  crossing to pclk. APB4 allows a write that returns an error to have updated its
  target. Software reads the node back or writes it again once CORE_UP is 1.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
   * - core
     - clk
     - 0.889 ns
     - 10 ns
   * - APB
     - pclk
     - 10 ns, asynchronous to clk
     - 10 ns

Uncertainty is 25 ps for setup and 10 ps for hold on both clocks. In func
mode scan_enable is held at 0 by case analysis. In shift mode scan_enable is
1 and every chain shifts on its own clock. Paths between clk and pclk are
bounded only where the handshake needs it, at the synchronizer inputs and on
the held buses.

Reset path
~~~~~~~~~~

All core logic resets synchronously, and no flop has an asynchronous clear
(ASAP7 scan flops have none). rst_n is synchronized on both edges by a
two-flop mre_sync at the spine centre. The synchronized reset drives a tree of
reset registers, all one stage after the synchronizer: one for each slice,
placed beside that slice, one for each input buffer, one for each port's
arbiter, grant copies and port register at the spine centre, one for each port
stage, and one for the control master. Each drives at most about 150 loads
and is placed among them, so no single register drives the clock gate enables
of the whole die. The first full pass had one register for all top logic,
which drove the enables of 813 clock gates across the die. Each slice's rst_n
port feeds a boundary register inside the slice, which resets the slice's
logic. All slices therefore leave reset on the same edge, and every region of
the top on the same edge as the others.

A synchronous reset takes effect several edges after rst_n falls. Until then a
slice would go on taking descriptors and the port stages would go on
offering copies, which would be lost (DR-8). The top therefore gates
intakeK_ready and the valid into each slice with one port-open register for
each intake port, and enqK_valid, with the enqK_ready seen by each port stage,
with the port stage's valid register, which takes the same open condition
(R2-3). Each is cleared synchronously on the first edge after the
synchronizer's output falls, no later than the edge on which the logic behind
it enters reset, and set only after every slice has left reset (R3-4). The intake and enqueue handshakes are therefore closed from the
third clk edge after rst_n falls, or the fourth when the synchronizer needs
an edge to resolve, and every transfer is either taken whole or not at all
(R2-5). Gating both ready and valid keeps a slice that leaves reset before
the gate opens from taking a descriptor that the pipe still presents.

Every clock gate's enable includes the synchronous reset. Otherwise a gated
busy word, queue valid bit or copy FIFO entry would keep its value through a
reset, and a bucket would stay held forever (DR-9). The last-flag words are
the one exception. Their flops have no reset and must keep their value, so
their gates open only with the final list write enable (R2-6).

presetn is synchronized on both edges by a two-flop mre_sync in the pclk
domain and resets the APB slave synchronously.

Reset lengths and effects
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum
     - Clears
     - Keeps
   * - rst_n alone (pclk running)
     - 64 clk cycles
     - every descriptor, walk, copy and credit in the core, with the busy
       bits, queue, copy FIFOs, input buffers, port registers, port stages
       and their credits, pending write,
       token counts, credit links, SCHED, LIST_INDEX, LIST_DATA,
       LIST_DATA_HIGH, error counters and logs, the control master and
       CORE_UP
     - list banks and last flags
   * - presetn alone (clk running)
     - 4 pclk cycles
     - the APB slave and any access in it. An access that had reached the
       core finishes there or is cancelled, and its result is discarded
     - all traffic and every core register
   * - both
     - 64 clk cycles and 4 pclk cycles, with both clocks running
     - both of the above
     - list banks and last flags

The rst_n minimum comes from the APB side, which must see CORE_UP fall. 64
clk cycles last 56.9 ns, more than five pclk periods. The reset takes up to
six clk edges to reach the slices' logic and CORE_UP, and the pclk
synchronizer then needs up to three pclk edges. The APB side therefore always
sees CORE_UP low, completes a waiting access with PSLVERR and drops req
before CORE_UP can rise again. A shorter pulse could let CORE_UP fall and
rise unseen, and an access lost in the core would leave the APB bus waiting
for an acknowledge forever.

The presetn minimum covers its synchronizer. Two stages and one edge for
resolution bring the reset to the APB logic on the third pclk edge, and the
logic takes its reset values on the fourth.

The two resets may be released in either order, and the ports open as given
in Ubinas-MRE interface, Resets. The synchronizer flops have no reset
and flush within two edges of their own clock.

Scan and clock gating
---------------------

Every flop is scanned except the synchronizer stages, in chains of at most 256
flops, one clock domain per chain, stitched by placement. Slice chains begin
and end on slice ports (24 chains), and top chains on top ports (64 chains,
the pclk flops among them in a chain of its own). The top holds about 14,000
flops after the port stages were added, about 220 to a chain (R3-5). The scan port numbering is
in Ubinas-MRE interface, Top-level ports. The last-flag flops have no reset
but are scanned like the others. A scan shift simulation runs through every
chain.

Clock gates are placed for each stage register group, each queue entry, each
busy-bit word, each last-flag word, each copy FIFO entry and each crossbar
buffer entry. Every gate is an mre_clock_gate (ICGx1) whose test enable is
scan_enable, so every register shifts in shift mode. Synchronizers and
memories are likewise used only through mre_sync, mre_list_bank and
mre_recirc_ram.

The kit's simulation models of both macros are wrong for this design. The
fakeram7_256x34 model ORs a write into the old word, and the fakeregfile_64x64
model has single-port pins while its LEF and Liberty are one-read, one-write.
The project therefore has its own model of each, under the macro's name
(DR-10).

Floorplan
---------

Die and rows
~~~~~~~~~~~~

Two rows of four slices face a central spine that holds the top logic. The
north row is placed R0 with its spine edge on the south, and the south row is
placed MX, so both rows have their spine edge towards the centre and their
macros towards the die edge. Slice k serves pipe k. Slices 0 and 1 form
column 0 (north and south), slices 2 and 3 column 1, and so on to the east.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - slice outline
     - about 105 x 94 um
     - the routed slice, with its clock tree, repair and hold buffers, at 54%
       utilization with macros counted. The first outline, 101.1 x 90.7 um,
       was sized at 53.9% on the scan netlist and stood at 58.1% routed (see
       Sizes and margins)
   * - channel between slices in a row
     - 10 um
     - credit links, the H-tree's north trunk and power straps, at most 12 um
   * - spine
     - 80 um tall
     - horizontal routing (see below). 60 um overflowed at global route
   * - west, east and north margins
     - 10, 10 and 8 um
     - intake port buffers, the clock pin's trunk
   * - south margin
     - 20 um
     - the eight port stages under their pins and the enqueue port buffers
   * - die
     - about 470 x 296 um, at most 140,000 um2
     - 4 x 105 + 3 x 10 + 2 x 10 wide, 2 x 94 + 80 + 8 + 20 tall

The spine's height is set by its busiest vertical cut, between column 1 and
the centre. The heads of four input buffers run to the port registers at the
centre (512 wires), the port registers' copies of four ports run back out to
their port stages (512 wires), and the intake buses and scan wires cross near
the edges, about 1,300 wires in all. M2, M4 and M6 give about 5,000
horizontal tracks in 80 um. The copies leave the spine southwards and cross
the south row on M7, which the slices leave free, between the M7 straps.

Nine groups of top cells are guided during global placement: the arbiters,
pop registers, grant copies, crossbar selects and port registers in a region
100 x 40 um at the spine centre, and each port stage with its reset register
in the south margin under its pins. A group also takes the logic that feeds
only its registers. The placer keeps every cell outside a group out of the
group's region, so regions for the input buffers shut the crossbar out of the
spine in the first pass and overflowed the global route. The input buffers,
which settle beside their slices' copy pins, therefore place freely, and the
regions are removed before repair and legalization.

Inside the slice
~~~~~~~~~~~~~~~~

The six macros sit in one row against the slice's outer edge, 42 um deep. They
form three pairs, list banks 0 and 1, list banks 2 and 3, then the
recirculation pair, from west to east. The two macros of a pair are mirrored so
that their pin edges face a shared vertical channel, about 10 um wide, that
opens towards the logic and also holds the macro inputs' hold buffers. The row
is about 83 um long with its channels, and the rest of its width goes to gaps
between the pairs. The pipeline fills the
50 um band along the spine edge.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Side
     - Pins
   * - die
     - north, centre
     - clk
   * - die
     - west
     - intake0 to intake3 within the spine's height (pipes 0, 2, 3 and 1 from
       north to south), with rst_n, apb_*, pclk, presetn, scan_enable, scan_in
       and scan_out outside it
   * - die
     - east
     - intake4 to intake7 within the spine's height (pipes 6, 4, 5 and 7 from
       north to south)
   * - die
     - south
     - enq0 to enq7 in port order from west to east, each bus above its output
       stage, crossing the south row on M7
   * - slice
     - spine edge
     - descriptor, copy, control, reset and scan ports, with clk at the centre
   * - slice
     - west and east
     - credit links, below the macro row

The intake order lets each pipe's bus leave the spine towards its slice
without crossing the buses that run on to the next column. The west edge
carries about 1,050 pins on M4 and M6 over 260 um. The slice's spine edge
carries 389 pins on M5 over 104 um.

Routing and power
~~~~~~~~~~~~~~~~~

Slices route signals on M2 to M6, and their supply pins are their M6 straps.
The top routes signals on M2 to M7 and does not use M6 over a slice. Its grid
has M7 straps that land on the slices' M6 pins, and M8 and M9 straps that
carry power only.

The die is fed from a flip-chip bump array with a 50 um pitch for each rail,
VDD and VSS offset by half a pitch. Each bump is fed at the M8 and M9 strap
crossings under its 16 um pad, not at one point, because M9 is thin. The array
is aligned so that a bump row of each rail lies over each macro row, where
the current density is highest (about 4 W/mm2 with the specification's 2.0 mW
for each fakeram7_256x34 and 1.5 mW for each fakeregfile_64x64). With the
macro rows at about y = 8 to 50 um and 210 to 252 um, VDD rows lie at about
y = 17 + 50k um and VSS rows at about y = 42 + 50k um. The M8 and M9 straps are
widest over the macro rows.

Static drop is at most 3% per rail across both levels, shared out as 0.5% in
the slice and 2.5% in the top (DR-12). The slice's share is its own drop from
its M6 pins, and the top's is its drop from the bumps to those pins, so the
two add. The platform gives M8 and M9 no resistance, and the analysis sets
them from the extraction rules.

Clock tree
----------

The H-tree runs from clk at the north edge down the middle channel of the
north row on M7 to the spine centre. It continues on M6 along the spine,
splits in two to the midpoints of the column pairs, in two again to the column
centres, and finally north and south to the two slices' clock pins at the
centres of their spine edges. Each branch point has one buffer of the size for
its level, placed by a script that finds the slice instances and their clock
pins by query. The tree's nets have double width and double spacing.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Budget
   * - tap arrival
     - the eight taps within 15 ps
     - symmetric branches with balanced loads at the column nodes
   * - insertion delay
     - 595 ps from clk to any flop
     - about 250 ps to the taps, 300 ps inside a slice, 45 ps margin
   * - skew across the hierarchy
     - 100 ps
     - 15 ps between taps, 60 ps inside a slice, the top's flops within 25 ps
       of the slices' mean
   * - hold buffers
     - 8% of cell area
     - 8% of each level's own cell area
   * - routing layers
     - M6 and M7 from clk to each slice's clock pin
     - every branch under the double rule; below M6 only the via stacks to
       the buffers' and the slices' pins (2 um at most a piece, checked on the
       routed top)

The top's own flops hang on a conventional tree fed from the H-tree's column
nodes, with its latency matched to the slices' internal insertion delay.
Inside the slice the macros' clock pins hang on the register tree, not on an
early macro tree. Their 50 ps hold requirement (55 ps with the derate for a
typical-only model) is then met with few buffers, where an early macro tree
would cost about 13,000 buffers in all, 44% of the hold budget (DR-14). The
hold buffer HB1xp67 is freed for hold repair only.

The credit links and the slice-to-spine paths are short wires between flops
on different branches of the tree, where the 5% OCV on the unshared branches
becomes hold. The H-tree script reports tap arrival and hold across every
neighbour link.

Partition budgets
-----------------

The top's port budgets follow from the requirements. The input and output
delays count from the mean clock arrival at the registers, in func mode.

.. list-table::
   :header-rows: 1

   * - Interface
     - Top budget
     - Inside the block
   * - intake (data and valid in, ready out)
     - 400 ps in, 400 ps out
     - 489 ps, shared by the top and the slice
   * - enqueue (data and valid out, ready in)
     - 578 ps out, 578 ps in
     - 311 ps
   * - APB
     - 4.5 ns in and out, on pclk, both modes
     - 5.5 ns
   * - scan ports
     - 4.0 ns in and out, shift mode
     - 6.0 ns

Every slice port is driven and received by a flop at the slice boundary, with
at most buffers between flop and pin. Each slice budget below leaves the
top's part of the path outside the slice, with the spine distances of the
floorplan. Buffered wire in the top is taken at about 0.7 ps/um at the slow
corner.

.. list-table::
   :header-rows: 1

   * - Slice port
     - Budget (max)
     - Derivation
   * - desc_in_valid, desc_in_data
     - 560 ps in
     - 400 ps at the top pin and up to about 230 um of spine wire (pipes 2, 3,
       4 and 5) with the valid gate, about 160 ps
   * - desc_in_ready
     - 650 ps out
     - the top's 400 ps outside, plus the wire back (up to about 160 ps) and
       the ready gate, leaves the slice 239 ps from its boundary flop
   * - copy_out_valid, copy_out_data
     - 450 ps out
     - the input buffer is beside the slice, so both sides get about 414 ps
   * - copy_out_credit
     - 400 ps in
     - a flop beside the slice in the top
   * - ctl_valid, ctl_write, ctl_addr, ctl_wdata
     - 450 ps in
     - from the control master at the spine centre, at most about 200 um
   * - ctl_done, ctl_rdata, ctl_error
     - 450 ps out
     - the same distance back
   * - credit_w_in, credit_e_in
     - 520 ps in
     - the neighbour's 389 ps inside plus the wire across the 10 um channel
   * - credit_w_out, credit_e_out
     - 500 ps out
     - 889 - 500 = 389 ps inside the slice
   * - rst_n
     - 400 ps in
     - the slice's reset register is beside it
   * - scan_in, scan_out, scan_enable
     - 4.0 ns in and out
     - shift mode (scan_enable is held at 0 by case analysis in func)

Minimum input delays are 50 ps and minimum output delays 0, unless a hold
analysis needs otherwise. The 50 ps minimum on desc_in assumes that the top's
intake path is at least 50 ps long at the fast corner. The nearest pipes
(0, 1, 6 and 7) have about 60 um of wire, and the top adds hold delay there if
its own path is shorter.

Sizes and margins
-----------------

Recirculation depth
~~~~~~~~~~~~~~~~~~~

RECIRC_DEPTH, the number of descriptors in flight in one slice, is a
parameter of mre_slice with a default of 64. The two fakeregfile_64x64 macros
hold exactly 64 descriptors (bits 63:0 and 127:64), so settings from 32 to 64
are usable. The value is set after the first synthesis to come nearest
19,000 cells, and mre_top instantiates the slices without an override. One
queue entry costs 31 flops, a 10-bit comparator and its enable logic, about
60 cells.

Slice area
~~~~~~~~~~

The slice's storage, in scan flops:

.. list-table::
   :header-rows: 1

   * - Storage
     - Flops
     - Content
   * - busy bits
     - 512
     - one for each flow bucket
   * - last flags
     - 1,024
     - one for each node, no reset
   * - queue entry state
     - 1,984
     - 64 x (cursor 10, hop count 10, bucket 9, owner 1, valid 1)
   * - prefetch buffer
     - 318
     - 2 x (descriptor 128, entry state 31)
   * - stage registers A, M and N
     - about 520
     - descriptor, entry state and entry number in each, node 34 in N
   * - copy FIFO and copy output register
     - about 1,160
     - 9 x 128, pointers and valid
   * - intake skid buffer
     - 258
     - 2 x (descriptor 128, valid)
   * - registers, pending write, counters, boundary flops
     - about 330
     - SCHED, list index and data, error counters and logs, token count,
       credit and control port flops
   * - total
     - about 6,100
     -

At 0.3645 um2 for SDFHx1 the flops take about 2,220 um2. The other 12,900 of
the 19,000 cells, at about 0.075 um2 on average, add about 970 um2, so the
cells need about 3,200 um2. The six macros take 1,968 um2 (four of 8.93 x
42 um and two of 8.36 x 28 um). At 54% utilization with macros counted, 104 x
92 um gives 0.54 x 9,568 - 1,968 = 3,199 um2 for cells. The first outline of
104 x 84 um gave only 2,749 um2 (DR-11). The estimate leaves no margin, so the
outline is resized from the scan netlist's area in the aspect of the first
size, and the die and spine distances follow it.

The same estimate fills the slice's 24 scan chains, which hold 6,144 flops,
almost exactly. If the scan netlist has more flops than that, RECIRC_DEPTH
comes down or the chain count goes up, which changes the scan ports of
Ubinas-MRE interface.

Enqueue interface
~~~~~~~~~~~~~~~~~

The queue manager allocates a buffer cell in the same cycle, so copies carry
578 ps of output delay and ready 578 ps of input delay (65% of the period).
That leaves 311 ps inside the block, or 286 ps after the 25 ps setup
uncertainty, and the 5% derates take about 20 ps more on the clock paths. In
the first full pass the output register sat about 110 um above its pins. The
ready crossed the south row and then fanned out to 137 select loads through a
buffer tree of four levels, 317 ps against about 207 ps left, and the copies
paid the same crossing. Those paths made 1,069 of the 1,212 failing endpoints.

The port stage keeps both directions within about 15 um of the pins. A copy
leaves a read pointer copy's flop, selects 16 bits through a six-way AND-OR
and the port buffer, about 150 ps. The ready passes the port buffer and one
multiplexer to 52 flop inputs, about 80 ps. These are estimates until the
clock-tree stage of mre_top, where every enqueue path must show positive slack
at SS before the top is routed.

Hazard compare
~~~~~~~~~~~~~~

In the write's M cycle the next-node field of the pass one slot ahead comes
out of a list bank 218 ps after the clock, 240 ps with the 10% derate of a
typical-only model. It is compared with the pending node (10-bit equality),
combined with the result for the registered cursors, which is ready long
before, and gates the write enables of the bank and of the last flags. With
about 120 ps of logic and wire across the macro channel and the bank's 55 ps
derated setup, the path needs about 440 ps with uncertainty, leaving about
450 ps. The compare over the registered cursors (64 queue
entries, the prefetch buffer and the A and node registers) starts at the clock
edge and finishes in about 170 ps. These figures rest on the kit's
typical-only SRAM model and are estimates.

Protocol models
---------------

The list write and ordering rules are model-checked in Murphi at the smallest
size at which requests collide, and make model runs both models. The
message-level model treats each step of a descriptor and of a list write as a
message, and a message that a state does not expect is an error. The pipeline
model follows the slice cycle by cycle with its stage registers, queue, busy
bits, last flags and pending write, with only the stalls and bypasses stated
here. Both check bucket ownership, the copies' data, the per-port order and
that a pending write always lands. Each counterexample becomes a testbench
test. Their sizes, what they leave out, the decisions that they fixed and
their counterexamples are in Ubinas-MRE protocol models. Both pass (3.3
million states for the message-level model and 4.0 million for the pipeline
model, about two minutes each), and copies of them with one fix removed fail
as expected for DR-1, DR-2, DR-7 and the bank's next-node compare.

RTL freeze
----------

The RTL was frozen at commit fba0ded. Its last change gave each output stage
its own copies of the grant register, for the crossbar's grant fanout on the
first routed top. A later RTL change needs a reason from a report, a review
or a failing test, and names it. Since the freeze the top has changed once,
for the reports of the second full pass (runs/top-full-pass.rst): the enqueue
port stage under the pins with stage Q at the spine centre and credits to the
arbiters, in place of the three-entry output stage (the enqueue readies made
1,069 of 1,212 failing endpoints), the reset register tree (one register drove
the enables of 813 clock gates), and 64 top scan chains for the flops that the
port stages add. The slice is unchanged.

Measured figures
----------------

This section holds measured results only, each from the run named beside it.
Slice figures are from the routed slice that passed sign-off (commit f38f57d,
run record slice-route, and its rebuild from an empty build folder on commit
0be3a63, which read the same figures). Top figures are from the second full
pass of the top to GDS, rebuilt from an empty build folder on commit 0be3a63
with the RTL of commit fba0ded, and its sign-off run (run record
top-full-pass), which does not pass.

The plan's second revision is measured so far as follows (run record
top-closure). Its slice passes sign-off, and its top is built to the
clock-tree stage. The table after this one holds the second full pass.

.. list-table::
   :header-rows: 1

   * - Figure, second revision
     - Target or plan
     - Measured
   * - mre_slice outline and utilization
     - 54% routed, within one point
     - 104.976 x 92.880 um (9,750.2 um2), 52.2% placed, 54.4% routed
       (3,333.2 um2 of cells, 1,968.4 um2 of macros)
   * - slice setup and hold slack, both modes, SS and FF (sign-off)
     - not negative
     - setup +0.8 ps at SS, hold +4.2 ps at SS and +4.5 ps at FF; 603 hold
       buffers (1.1%), IR drop 0.485%, 40.6 mW at SS
   * - mre_top cells (synthesis of 87aabe6), die
     - 31,000 planned; 140,000 um2 at most
     - 34,229 cells with about 14,000 flops; die 469.904 x 293.760 um
       (138,039 um2)
   * - top at the clock-tree stage, SS (placement estimate)
     - setup met, enqueue paths positive before routing
     - setup +0.5 ps; ready +1.7 ps and copies +0.5 ps at worst; hold
       -22.3 ps at SS and -23.1 ps at FF on the enqueue readies
   * - taps, insertion, skew at the clock-tree stage (top with the slices'
       views)
     - 15 ps, 595 ps, 100 ps
     - 2.7 ps, 579.6 ps, 65.1 ps at SS
   * - first_copy_latency_cycles, single_port_copies_per_cycle
     - 12 at most, 9 planned; 1 copy per cycle
     - 9 and 1.000 (testbench workload and backpressure runs)

.. list-table::
   :header-rows: 1

   * - Figure
     - Target or plan
     - Measured
   * - mre_slice cells, flops (first synthesis)
     - 19,000 cells
     - 18,155 cells, 4,648 flops at RECIRC_DEPTH 64
   * - mre_slice cells after routing (without fill and taps)
     -
     - 21,441 cells, 3,363.9 um2, and 1,968.4 um2 of macros
   * - mre_slice outline and utilization
     - 54%
     - 101.088 x 90.720 um (9,170.7 um2), 53.9% at sizing, 55.6% placed,
       58.1% routed (60.0% with taps, as sign-off counts it)
   * - mre_top cells (synthesis of fba0ded, slices as black boxes)
     - 18,000
     - 27,596 cells; 47,629 cells, 8,289.7 um2 after the ECO
   * - die, spine, channels
     - about 466 x 260 um, 60 um, 12 um at most
     - die 454.352 x 277.440 um (126,056 um2); slice outlines 101.088 x
       90.720 um (9,170.7 um2 each, 73,365.6 um2 for eight); spine 454.352 x
       79.992 um (36,344 um2, 36,168 um2 of rows, 20.5% used by 7,411 um2 of
       cells at placement); channels between the slices of a row 10 um, margins 10 um at
       the west and east edges and 8.04 um at the north and south edges
   * - slice setup and hold slack, both modes, SS and FF (sign-off)
     - not negative
     - setup +5.6 ps at SS, hold +0.8 ps at SS and +3.2 ps at FF
   * - top setup WNS at SS
     - met at sign-off
     - placed -23.8 ps (TNS -3.3 ns); -105.1 ps after the clock tree (TNS
       -71.3 ns); -110.2 ps after the global-route stage (TNS -59.4 ns);
       -114.4 ps routed and extracted (TNS -67.1 ns), the reset register
       into the clock-gate enables and the enqueue readies; -115.1 ps at
       sign-off after the ECO (1,200 endpoints, TNS -55.0 ns), the enqueue
       readies into the output registers and the input buffers' heads into
       the far output stages; -281.1 ps in the first pass, whose ECO put the
       hold buffers beside their drivers
   * - top clock insertion, skew, taps (routed top, slices by their
       Liberty; flat across both levels)
     - 595 ps, 100 ps, 15 ps
     - routed top: at most 512.6 ps, 95.6 ps, taps within 9.4 ps at SS;
       flat: 542.1 ps, 120.0 ps over 46,771 flops, taps within 12.9 ps at
       SS; the four column nets of the H-tree run on M3, not M6 and M7
   * - top hold buffers, SLVT share
     - 8%, 32%
     - 1,911 hold buffers, 1.3% of cell area; SLVT 5.7% of cells
   * - slice clock insertion, skew (sign-off)
     - within 595 ps and 100 ps across the hierarchy
     - 222 to 294 ps from the slice's clk pin at SS; 65 ps of skew
   * - slice hold buffers, SLVT share
     - 8%, 32%
     - 641 hold buffers, 1.1% of cell area; SLVT 3.8% of cells
   * - static IR drop, slice and top
     - 0.5% and 2.5%
     - slice 0.49% at sign-off (40.7 mW at SS with the specification's
       macro power); top 2.43% on VSS and 2.28% on VDD (347.2 mW at SS on
       the workload), 2.92% together
   * - copies_per_cycle, copies_per_cycle_uniform
     - 8.0, reported
     - 8.000 and 5.487 (testbench workload and uniform runs)
   * - first_copy_latency_cycles
     - 12 at most, 8 planned
     - 8 (testbench workload run)
