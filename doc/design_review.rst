Ubinas-MRE design review
========================

The implementation plan was reviewed against the requirements before design
work started, by reviewers who had no part in the plan. Each finding below was
shown with a concrete failing case, and the plan was fixed before the RTL was
written. Rows DR-1 to DR-14 are the findings of that review. Rows R2-1 to R2-6
come from a second review of the plan, on its resets, its list writes and its
register path. Rows R3-1 to R3-5 come from the review of the plan's second
revision, after the first full pass, which moved the enqueue port stage under
the pins. The fixes are stated in Ubinas-MRE specification and
Ubinas-MRE interface.

Testbench runs are named by their +test argument. Runs of the flow and of the
protocol models are named as they appear in the run records. Later changes to
the architecture are reviewed in the same way and get rows here.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-1
     - A write to node 300 is posted while a descriptor with head 300 waits at
       the intake head. The head hold keeps the descriptor back for the write,
       and a compare that includes the intake keeps the write back for the
       descriptor, so the pipe and the APB bus both stop.
     - high
     - The compare leaves the intake out. The head hold keeps such a
       descriptor out of stage A, and one admitted in the posting cycle is
       caught in the A register.
     - list_hazard, message-level model
     - test passes, model passes
   * - DR-2
     - List 100 then 200, with a new descriptor of head 100 every second cycle
       in distinct buckets. Some cursor is at 200 in every cycle, so a write to
       node 200 never issues and the APB bus waits forever.
     - high
     - After a write has waited 64 cycles, new descriptors are held
       (WRITE_HOLD) until it lands. The specification states the resulting
       wait bound.
     - list_hazard, pipeline model
     - test passes, model passes
   * - DR-3
     - A port's only output register holds a copy when ready falls. The
       arbiter still sees the previous cycle's ready, grants and pops the next
       copy, which is lost. Granting only into an empty register halves the
       port rate to 4.5 G copies/s.
     - high
     - A two-entry output stage for each port. The arbiter grants only when
       the stage held at most one copy at the start of the cycle, and the
       ready pin drives only the two load enables and the count.
     - backpressure, workload, placed timing of mre_top (enqueue ready path)
     - tests pass; the ready now reaches only D multiplexers and state
       selects (commit c829c9f); it misses the copy bits' multiplexers by up
       to 110.2 ps at SS after the top's global-route stage, 121.1 ps
       after the ECO of the first full pass and 102.5 ps after that of the
       second (1,069 of 1,212 violating endpoints; top-full-pass run); the ready
       and the copy outputs share the output register, and together miss by
       about 115 ps at the clock-tree stage; a FIFO stage with a read pointer
       passed the tests but moved the miss to the copy outputs
       (top-enqueue-ready run), open
   * - DR-4
     - The slice's copy register learns one cycle late whether the top took
       its copy. It then loses a copy, repeats one, or sends only every other
       cycle.
     - high
     - Credit handoff into a five-entry input buffer in the top, with credits
       returned through flops at both boundaries.
     - backpressure, workload
     - tests pass
   * - DR-5
     - Slices 0 and 1 both hold copies for port 3 at their heads while ports 5
       and 6 are idle. Under uniform random ports the crossbar carries about
       62% of its ports.
     - high, structure kept
     - None. The requirements fix the crossbar's form and size, and
       9 G copies/s is the ports' capacity, which only traffic that does not
       compete for a port can fill. Throughput is measured on such traffic,
       and the uniform figure is reported beside it.
     - uniform (copies_per_cycle_uniform), workload (copies_per_cycle)
     - tests pass: 8.0 and 5.49 copies per cycle
   * - DR-6
     - Three single-node descriptors of bucket 17 each set the busy bit. The
       slice runs at a quarter of a pass per cycle and holds descriptors whose
       bucket has nothing recirculating.
     - medium
     - A flop copy of the last flags is read for the head in stage A. Only a
       descriptor whose head is not last sets the busy bit, and only its final
       pass clears it.
     - order
     - test passes
   * - DR-7
     - With a busy lookup stage ahead of A, a descriptor of bucket 7 reads the
       bit in the cycle in which an earlier one of bucket 7 is admitted,
       passes on the stale bit, and its copy overtakes the earlier
       descriptor's second copy on a port.
     - medium
     - The lookup stays in stage A. If it moves into a stage of its own, the
       bucket admitted in the previous cycle counts as busy there.
     - order, pipeline model
     - test passes, model passes
   * - DR-8
     - rst_n falls in cycle k, and the synchronous reset reaches the skid
       buffer at k+3. Intake ready stays high for three edges and a
       descriptor taken then is lost. Enqueue valid behaves alike.
     - high
     - The top closes intake ready and enqueue valid with a port-open
       register before the logic behind them enters reset (final form in
       R2-3 and R2-5).
     - core_reset
     - test passes
   * - DR-9
     - A busy word's clock gate opens only on a set or a clear, so a core
       reset leaves bit 40 set and bucket 40 is held forever. Queue valid
       bits and copy FIFO entries keep stale values the same way.
     - high
     - Every clock gate's enable includes the synchronous reset, except the
       last-flag gates (R2-6).
     - core_reset
     - test passes
   * - DR-10
     - The kit's fakeram7_256x34 model ORs a write into the old word, and its
       fakeregfile_64x64 model has single-port pins while the macro's LEF and
       Liberty are one-read, one-write.
     - medium
     - The project's own models of both macros, under the macros' names.
     - list_hazard and registers (nodes rewritten and read back), on RTL and
       on both netlists
     - tests pass on RTL and the synthesized netlist
   * - DR-11
     - A slice of 104 x 84 um at 54% leaves 2,749 um2 for cells. The storage
       alone is about 4,100 scan flops (1,500 um2), and 19,000 cells need
       about 3,200 um2.
     - high
     - First outline 104 x 92 um, resized from the scan netlist's area.
     - first synthesis (cell count), utilization check
     - outline 101.1 x 90.7 um at 53.9% from the scan netlist, 58.1% routed;
       the routed slice passes sign-off (slice-route run)
   * - DR-12
     - Each macro row draws about 11 mW over 64 x 42 um, about 4 W/mm2. With
       50 um bumps the top's drop there comes to about 2.8%, against a top
       share of 2.2%.
     - medium
     - Split 0.5% in the slice and 2.5% in the top. A bump row of each rail
       lies over each macro row, each bump is fed under its 16 um pad, and M8
       and M9 are widest over the rows.
     - signoff ir at both levels and the sum of the two drops
     - slice 0.49% at sign-off against its 0.5% share (slice-route run); top
       2.43% on VSS and 2.28% on VDD against its 2.5% share at sign-off, with
       M9 straps of 1.9 um (top-full-pass run), 2.92% together; plan
       revision 2: top 7.73% on VSS and 2.304% on VDD at the sign-off of the
       ECO of a62e06e on d8a18b0, 8.21% together (top-closure run); open
   * - DR-13
     - Slice 0's buffer requests port 7 and receives the grant across about
       830 um in one cycle, about 860 ps at the slow corner.
     - medium
     - The eight arbiters sit at the spine centre, and the spare latency
       cycle is spent on a grant register there (stage G), which drives the
       input buffers' pop and the output stages' select. Each buffer also
       offers the request of the copy behind its head, so a port still takes
       one copy per cycle. Latency without contention is 8 cycles. Each
       output stage loads copies of its port's grant register from the same
       arbiter result (one for each quarter of the copy's bits, and one for
       the arrival), since the select's fanout from the centre took about
       410 ps on the routed top.
     - placed timing of mre_top (request, grant and select paths)
     - placed top: request to grant +124 ps, grant to output stage +2.9 ps;
       on the first routed top grant into the output and skid registers
       -201.1 ps (top-route run); with the grant copies these paths no
       longer miss on the routed top, and the arbitration cycle (pop into
       the copies and the last winner) reads -82.5 ps routed; after the ECO
       of the first full pass pop into the copies reads -20.2 ps, after that
       of the second -26.0 ps (top-full-pass run), open
   * - DR-14
     - On an early macro tree, the macros' 55 ps derated hold on 332 inputs
       per slice costs about 13,000 buffers, 44% of the hold-buffer budget.
     - medium
     - The macros' clock pins hang on the register tree, HB1xp67 is kept for
       hold repair, and each level has a hold-buffer budget before routing.
     - hold repair after clock tree synthesis and the hold-buffer area script
     - slice 641 hold buffers, 1.1% of its cell area, and 3 ps of hold slack
       at FF at sign-off (slice-route run); top 1,911 hold buffers, 1.3% of
       its cell area, after its ECO, and -4.7 ps of hold at FF at sign-off
       on an intake net into slice 4 in the second full pass (-5.4 ps in the
       first; top-full-pass run)
   * - R2-1
     - Software writes node 5 while a cursor is at node 5. The access
       completes, yet a later LIST_READ of node 5 returns the old value and a
       new descriptor that reaches node 5 reads the old node.
     - medium
     - STATUS.WRITE_PENDING stays 1 until the write lands, a read of the
       pending node returns the pending value, and software polls
       WRITE_PENDING before it relies on the node.
     - list_hazard (read-back of a pending node, polling)
     - test passes
   * - R2-2
     - presetn is pulsed while an access waits in the core. The core later
       acknowledges the abandoned access, and the next access takes that
       acknowledge and its data.
     - high
     - The request drops in APB reset. The core cancels an access it has not
       issued and finishes an issued one without acknowledging it. After
       presetn the APB side waits for the core's busy and ack to be 0.
       presetn lasts at least 4 pclk cycles.
     - apb_reset
     - test passes
   * - R2-3
     - Only intake ready is gated. A slice that leaves reset one edge before
       the gate opens takes a descriptor that the pipe still presents, and the
       pipe presents it again once ready rises, so its copies are doubled.
     - high
     - One port-open register per port gates the valid into each slice and intake
       ready, and enqueue valid and the ready seen by each output stage.
     - core_reset (valid held high through and after the reset)
     - test passes
   * - R2-4
     - An enqueue port is held not ready while a cursor is parked on node n
       and a write to n is posted. The write cannot land, and a second write
       that waited for it with apb_pready low would hang the APB bus.
     - high
     - A second LIST_WRITE while a write is pending fails at once with
       PSLVERR. Every other access is bounded, because a control slot has
       priority. The drain bound is stated only while every port accepts.
     - stall, registers (second write)
     - tests pass
   * - R2-5
     - The plan cleared the port gate asynchronously, but ASAP7 scan flops
       have no asynchronous clear, and a clear in mid-cycle could take a
       transfer from one side only.
     - high
     - rst_n is synchronized on both edges by a plain two-flop mre_sync. The
       port-open register is cleared on a clk edge no later than the logic
       behind it enters reset, so ready and valid fall on an edge.
     - core_reset (rst_n falling at random phases)
     - test passes
   * - R2-6
     - Lists survive a core reset but last flags that reset to 1 let a
       multi-copy descriptor start without owning its bucket, so a later one
       of that bucket overtakes it. Reset to 0, every descriptor sets its busy
       bit and single-copy streams slow down.
     - high
     - The last flags have no reset and are written on the same edge and with
       the same final write enable as the list bank.
     - core_reset (lists loaded once, descriptors sent after the reset)
     - test passes
   * - R3-1
     - Port 0's ready stays high and slice 0 sends every copy to port 0. A pop
       on edge p reaches the arbiter's receiving register on p+2, the grant on
       p+3, the port register on p+4, the entry on p+5 and the pins' pop on
       p+6. Four entries give 4/6 of a copy per cycle, and copies_per_cycle
       falls to about 5.3.
     - high
     - ENQ_DEPTH is the turnover counted edge by edge in the specification's
       table, 6 entries. The input buffer's loop is recounted the same way and
       stays at 5 entries, since stage Q loads on the edge that pops the head.
     - backpressure (one slice to one port, every-cycle checks with ports
       held low and released), workload
     - FIGURE single_port_copies_per_cycle 1.0000, copies_per_cycle 8.0000;
       a copy with ENQ_DEPTH 5 reads 0.8335 and fails
   * - R3-2
     - With the port register above its port, slice 7's head still runs
       about 370 um to port 0's register through the 8:1 select, the worst
       class at sign-off (-115.1 ps).
     - high
     - The eight port registers sit at the spine centre beside their arbiters
       and grant copies (stage Q), so a head crosses at most half the spine.
       The path from the port register to the port stage has the whole
       period.
     - placed and clock-tree timing of mre_top (heads into Q, Q into the port
       stages)
     - placed top: heads into the port registers +243.6 ps, port registers
       into the port stages +278.4 ps (ideal clocks); at the clock-tree
       stage setup is met at SS (+0.5 ps, top-closure run). On the spread
       placement of d8a18b0 (density 0.45): +214.4 ps and +287.9 ps placed,
       +8.3 ps at SS at the clock-tree stage, -6.8 ps at SS on its global
       route on three enqueue readies, none of them a head or port register
       path (top-closure run); routed timing open
   * - R3-3
     - enq3_ready is held low for 100,000 cycles while slice 2 walks lists to
       port 3. A write under a parked cursor cannot land, and a second write
       that waits with apb_pready low stalls the APB bus.
     - high
     - A second list write while one is pending completes at once with
       PSLVERR and no effect, and the wait bound counts the cycles in which a
       needed port holds ready low.
     - stall (second write after the port was held low over 1,500 cycles),
       registers
     - tests pass on the port stage
   * - R3-4
     - Cleared asynchronously by rst_n, enq2_valid falls inside the 578 ps in
       which the queue manager needs it stable.
     - high
     - The port gate, now the port stage's valid register, is cleared
       synchronously on the first core edge after the synchronized reset
       falls.
     - core_reset (rst_n at random phases, a third round with every port
       stage full and valid held high), both_resets
     - tests pass; the bench requires the pins closed from the third edge
       after rst_n falls
   * - R3-5
     - The top had 9,665 flops in 40 chains of at most 246. The port stages
       and port registers add flops, about 290 to a chain at 40 chains.
     - medium
     - 64 top chains, with the added scan ports on the west edge; the APB
       clock's chain moves to pair 255.
     - scan shift simulation of the rebuilt top, the stitch's chain lengths
     - 14,001 flops in 64 chains of at most 221 at the top's global
       placement (the port stages' flops in chains of their own); the scan
       shift simulation waits for the rebuilt top's final netlist

The errors, lending and both_resets runs answer no finding of the review.
They cover parity and loop errors, credit lending and the two resets
together at their minimum lengths.
