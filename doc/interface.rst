Ubinas-MRE interface
====================

Ubinas-MRE is seen from outside through eight intake ports, eight enqueue
ports, an APB slave, two clocks with their resets and the scan ports. This
document gives every port and register, and the outcome wherever two requests
meet on one address or resource. Timing figures are in core clock cycles
(clk, 889 ps) unless a unit is given.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - clk
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low, synchronized on both edges
   * - pclk
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to clk
   * - presetn
     - in
     - 1
     - async
     - APB reset, active low, synchronized on both edges
   * - intakeK_valid, K = 0 to 7
     - in
     - 1
     - clk
     - descriptor valid from ingress pipe K
   * - intakeK_ready
     - out
     - 1
     - clk
     - slice K can take a descriptor
   * - intakeK_data
     - in
     - 128
     - clk
     - descriptor
   * - enqK_valid, K = 0 to 7
     - out
     - 1
     - clk
     - a copy is offered to enqueue port K
   * - enqK_ready
     - in
     - 1
     - clk
     - the queue manager takes the copy in this cycle
   * - enqK_data
     - out
     - 128
     - clk
     - copy
   * - apb_paddr
     - in
     - 16
     - pclk
     - byte address
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1
     - pclk
     - APB control
   * - apb_pwdata
     - in
     - 32
     - pclk
     - write data
   * - apb_pstrb
     - in
     - 4
     - pclk
     - byte strobes
   * - apb_prdata
     - out
     - 32
     - pclk
     - read data
   * - apb_pready, apb_pslverr
     - out
     - 1
     - pclk
     - completion and error
   * - scan_enable
     - in
     - 1
     - clk
     - scan shift enable, also the clock gates' test enable
   * - scan_in, scan_out
     - in, out
     - 256
     - clk
     - scan chains, 24 per slice and 64 for the top logic

Scan bits 24k+23 to 24k carry the 24 chains of slice k, and bits 255 to 192
the 64 chains of the top logic. Bit 255 carries the chain of the pclk flops.

Both handshakes are the usual valid and ready pair. A transfer takes place on
a rising edge of clk where valid and ready are both high. A sender holds valid
and data until the transfer. Ready may change in any cycle and is never a
function of valid in the same cycle.

Formats
-------

A descriptor is 128 bits.

======== ============ ==============================================
Bits     Field        Use
======== ============ ==============================================
9:0      head         first node of the copy list
18:10    bucket       flow bucket, computed by the ingress pipe
26:19    egress port  replaced in every copy
40:27    rewrite ID   replaced in every copy
127:41   payload      carried unchanged
======== ============ ==============================================

A node is 34 bits. Node n is held in list bank n[9:8] at address n[7:0].

======== ============================================
Bits     Field
======== ============================================
9:0      next node
17:10    egress port
31:18    rewrite ID
32       last
33       parity, even over bits 33:0
======== ============================================

A copy is the descriptor with bits 26:19 and 40:27 replaced by the node's
egress port and rewrite ID. It leaves on enqueue port egress_port[7:5].

Copy rules
----------

Each descriptor that enters intake port K is walked by slice K. The walk reads
its head node, then follows the next pointers. Each node read yields one copy,
except as stated below. The walk ends after the node whose last bit is set.

* A node with a parity error gives no copy. The walk ends there, PARITY_ERRORS
  counts it and PARITY_NODE records the node.
* A walk that has read 1,024 nodes without a last node ends after the copy of
  the 1,024th. LOOP_ERRORS counts it and LOOP_HEAD records its head.
* A descriptor whose head node is not last (by the stored last flag) owns its
  bucket until its walk ends. A later descriptor of the same bucket on the same
  slice is not started before then. Descriptors wait at the intake in order, so
  one held descriptor holds those behind it.
* A single-copy descriptor does not own its bucket, and a stream of them in
  one bucket runs at one descriptor per cycle.

Ordering that the design guarantees:

* Copies of one descriptor for one enqueue port leave in list order.
* For two descriptors of one bucket on one slice, every copy of the first
  leaves its enqueue port before any copy of the second on that port.
* Copies of one slice for one enqueue port leave in the order in which the
  slice emitted them.

Ordering between slices, and between descriptors of different buckets on one
slice, is free.

Throughput and latency
----------------------

Each slice completes one pass per cycle. Without contention the first copy of
a descriptor presented to an idle engine is on the enqueue pins from the 9th
clk edge after the edge on which intake took the descriptor, and is taken on
the 10th if enqK_ready is high. The latency is therefore 9 cycles. Each enqueue
port carries at most one copy per cycle, and a port whose enqK_ready stays
high carries one copy per cycle for as long as copies for it arrive. A copy
shown on enqK_data stays there, with enqK_valid high, until a cycle with
enqK_ready high, and copies for one port are shown in the order in which the
crossbar granted them. When several slices hold copies for one port, the port's
round-robin arbiter serves them in turn. Only the oldest copy of each slice
competes, so a copy for a busy port holds back the copies behind it.

APB register map
----------------

APB is APB4 on pclk. An access completes when apb_pready is high in its access
phase, and it may take any number of wait states. apb_pslverr is high with
apb_pready where the access fails, and a failed access has no effect, with one
exception: a LIST_WRITE that completes with PSLVERR because the core entered
reset may have been posted and landed (see Resets). Every register is 32 bits
and written whole: a write with apb_pstrb other than 4'hF fails.
apb_paddr[1:0] are ignored.

=================== ==============================================
Address             Target
=================== ==============================================
paddr[15] = 1       top registers, offset paddr[11:0], with paddr[14:12] = 0
paddr[15] = 0       slice paddr[14:12], offset paddr[11:0]
=================== ==============================================

An access with paddr[15] = 1 and paddr[14:12] other than 0 is unmapped and
fails. An access to an unmapped offset fails, as does a write to a read-only
register. A read of a write-only register returns 0 and does not fail.

Top registers
~~~~~~~~~~~~~

These are answered in the pclk domain and work while the core is in reset.

====== ========= ==== ========== ==================================================
Offset Name      Type Reset      Description
====== ========= ==== ========== ==================================================
0x000  ID        RO   0x4D524501 identification
0x004  STATUS    RO   0x0        bit 0 CORE_UP: the core is out of reset and
                                 accepts register accesses
====== ========= ==== ========== ==================================================

Reserved bits read 0.

Slice registers
~~~~~~~~~~~~~~~

These live in the core domain. An access to them while CORE_UP is 0 fails.

====== ================ ====== =========== ==================================================
Offset Name             Type   Reset       Description
====== ================ ====== =========== ==================================================
0x000  STATUS           RO     0x0         bit 0 WRITE_PENDING: a list write is posted and
                                           has not landed. bit 1 WRITE_HOLD: it has waited
                                           64 cycles or more and new descriptors are held.
                                           bits 22:16 QUEUE_COUNT: descriptors in the
                                           recirculation queue. QUEUE_COUNT counts a
                                           walk from its write into the queue at stage
                                           E until its next pass moves from stage A to
                                           stage M
0x004  SCHED            RW     0x0200_0080 bits 7:0 SHARE, recirculated share in 1/256 of the
                                           slots. bit 8 LEND_WEST, bit 9 LEND_EAST.
                                           bits 25:16 BORROW_LIMIT
0x008  LIST_INDEX       RW     0x0         bits 9:0 node index for LIST_WRITE and LIST_READ
0x00C  LIST_DATA        RW     0x0         node bits 31:0 for LIST_WRITE
0x010  LIST_DATA_HIGH   RW     0x0         bits 1:0 node bits 33:32 for LIST_WRITE
0x014  LIST_WRITE       WO     -           a write posts {LIST_DATA_HIGH, LIST_DATA} to node
                                           LIST_INDEX. It fails while WRITE_PENDING is 1
0x018  LIST_READ        RO     -           bits 31:0 of node LIST_INDEX
0x01C  LIST_READ_HIGH   RO     -           bits 1:0 are bits 33:32 of node LIST_INDEX
0x020  PARITY_ERRORS    RW     0x0         bits 15:0 parity errors, saturating. A write
                                           clears it
0x024  PARITY_NODE      RO     0x0         bits 9:0 node of the last parity error
0x028  LOOP_ERRORS      RW     0x0         bits 15:0 loop errors, saturating. A write clears it
0x02C  LOOP_HEAD        RO     0x0         bits 9:0 head node of the last walk ended by a
                                           loop error
====== ================ ====== =========== ==================================================

Reserved bits read 0, and writes to them are ignored.

The list banks have no reset. Their content after power-up is undefined, and
it survives a core reset. The last-flag copy that admission reads survives
with it, so lists loaded before a core reset stay valid after it.

List writes
~~~~~~~~~~~

A write to LIST_WRITE is posted: it completes at once, and the node is written
when no walk in flight has its cursor at that node. The slice posts the write
when the access reaches it, so the node can be written before the access
completes. STATUS.WRITE_PENDING is 1 from the posting until the node is
written.
Software must see WRITE_PENDING clear before it sends descriptors that must
walk the new node.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - list write, walks in flight whose cursor is at the node
     - the write waits. It is issued within three cycles after no walk points
       at the node, and a compare in the write's own slot cancels it if a walk
       reaches the node first. A walk that reaches the node after it lands
       reads the new value
   * - list write, descriptor at the intake head whose head is the node
     - the descriptor is held until the write lands, then walks the new list
   * - list write, steady traffic keeps a cursor at the node
     - after the write has waited 64 cycles new descriptors are held
       (WRITE_HOLD) until it lands, so the walks in flight drain
   * - second LIST_WRITE while WRITE_PENDING
     - fails with PSLVERR at once, with no effect
   * - LIST_READ or LIST_READ_HIGH of the node of the pending write
     - returns the pending value
   * - LIST_READ of any other node
     - returns the bank's value
   * - list write, core reset
     - a pending write that has not landed is discarded

With every enqueue port accepting a copy in each cycle that it offers one, a
pending write lands within 64 + RECIRC_DEPTH x 1,024 x 8 cycles. While an
enqueue port is held not ready the wait has no bound, but the APB bus is never
held by it.

Admission share and credit links
--------------------------------

When both a new and a recirculated descriptor can start a pass, the
recirculated one is taken if the slice's token count is 256 or more. When only
one can, it is taken. The token count gains SHARE each cycle up to 512, and
pays 256 for each recirculated pass, without going below 0.

Share that would be lost because the count is at 512 is lent to a row
neighbor when the slice's recirculation queue is empty. Lending alternates
between west and east among the links that LEND_WEST and LEND_EAST enable.
Credit received from a neighbor is added to the count up to BORROW_LIMIT, and
the part that does not fit is discarded. Row neighbors are slices 0, 2, 4, 6
(north row, west to east) and slices 1, 3, 5, 7 (south row). The outer links of
slices 0, 1, 6 and 7 are tied to zero at the top, and credit sent over them is
discarded: software should not enable them.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - rst_n low for at least 64 clk cycles (pclk running)
     - every descriptor, walk, copy and pending write in the core is discarded.
       intakeK_ready and enqK_valid are low from the fourth clk edge after
       rst_n falls at the latest until every slice has left reset. Lists and
       last flags are kept
   * - rst_n rises
     - intakeK_ready rises on edge 5 (6 when the synchronizer needs an edge to
       resolve), where edge 1 is the first clk edge after rst_n rises. CORE_UP
       rises within 4 pclk cycles after that
   * - APB access while CORE_UP is 0
     - top registers answer, slice accesses fail with PSLVERR and no effect
   * - slice access waiting when the core enters reset
     - completes with PSLVERR within 5 pclk cycles after rst_n falls. A
       LIST_WRITE so completed may have been posted and landed, since the
       slice posts it when the access reaches it, and the node then holds what
       software wrote. APB4 allows a write that returns an error to have updated its
       target. Software reads the node back or writes it again once CORE_UP
       is 1
   * - presetn low for at least 4 pclk cycles (clk running)
     - the APB slave forgets any access in progress. An access that had reached
       the core finishes there or is cancelled, and its result is discarded.
       Traffic continues
   * - first APB access after presetn rises
     - waits with apb_pready low until the core side is idle, then runs
       normally, and completes within the 12 pclk cycles of Ubinas-MRE
       specification, Register path, counted from its setup phase

A descriptor taken by intake between rst_n falling and the ready gate closing
is discarded by the reset. The valid seen by a slice is gated by the same
register as intakeK_ready, and the ready seen by a port stage by its valid
register, which drives enqK_valid, so no transfer is half taken at either end
of a reset.

Slice ports
-----------

mre_slice is the hardened partition. Every port is driven or received by a
flop at the slice boundary.

=================== ==== ===== ====================================================
Port                Dir  Width Description
=================== ==== ===== ====================================================
clk                 in   1     core clock
rst_n               in   1     synchronous reset, active low, from the top's reset
                               register for this slice
desc_in_valid       in   1     descriptor valid, already gated by the top
desc_in_ready       out  1     registered ready of the intake buffer
desc_in_data        in   128   descriptor
copy_out_valid      out  1     a copy is sent this cycle
copy_out_data       out  128   copy
copy_out_credit     in   1     one pulse for each freed entry of the top's input
                               buffer, which has 5 entries
ctl_valid           in   1     one-cycle pulse that starts a control access. It
                               may come in any cycle after ctl_done
ctl_write           in   1     direction, held until ctl_done
ctl_addr            in   10    register index (apb_paddr[11:2]), held until ctl_done
ctl_wdata           in   32    write data, held until ctl_done
ctl_done            out  1     one-cycle pulse that ends the access
ctl_rdata           out  32    read data, valid with ctl_done
ctl_error           out  1     the access failed, valid with ctl_done
credit_w_in         in   8     credit from the west neighbor
credit_w_out        out  8     credit to the west neighbor
credit_e_in         in   8     credit from the east neighbor
credit_e_out        out  8     credit to the east neighbor
scan_enable         in   1     scan shift enable
scan_in             in   24    scan chain inputs
scan_out            out  24    scan chain outputs
=================== ==== ===== ====================================================

A credit word is the amount lent in that cycle, 0 for none. After reset the
slice holds 5 copy credits, spends one for each copy that it sends and gains
one for each copy_out_credit pulse.
