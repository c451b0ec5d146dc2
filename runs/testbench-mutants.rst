Testbench: pin driving, mutants and coverage
============================================

The first version of the testbench drove the design's pins from class code
through a virtual interface. On the RTL every run failed at its first access:
the top STATUS read returned the ID value. Verilator (5.046) had computed the
APB slave's ID decode once at time 0 and never again, while other decodes of
the same address updated. The bench now drives every input from module
processes, and the class only reads pins. All twelve runs then passed with no
change to the RTL.

The sign-off command's mutants draw differs between the levels. For the slice
configuration each mutant sits in the slice's modules, which every slice of
the bench carries. For the top each mutant sits in one instance (one slice,
one crossbar input, one arbiter, one last-flag word), so a test that uses
only some slices, ports or words misses it.

.. list-table::
   :header-rows: 1

   * - Draw
     - First bench
     - After directed tests
     - After tests on every slice
     - After the top's survivors
     - Bar
   * - mre_slice, all modules
     - 22 of 30
     - 28 of 30
     - 28 of 30
     - 28 of 30
     - 26
   * - mre_slice, control logic
     - 17 of 20
     - 20 of 20
     - 20 of 20
     - 20 of 20
     - 14
   * - mre_top, all modules
     - 22 of 30
     - not run
     - 26 of 30
     - 29 of 30, one more proved equivalent
     - 26
   * - mre_top, control logic
     - 13 of 20
     - not run
     - 18 of 20
     - 19 of 20
     - 14

The directed tests fill the recirculation queue to exactly 64 entries, park
one walk in each queue entry in turn under a pending write, check 24 slots
against the token rule while two slices borrow above 512 tokens, and sweep
every bucket of one slice. The second round runs register read-back and error
responses, parity and loop errors with every bit of their logs, and the token
rule on every credit link, on all eight slices.

Top survivors
-------------

The first run of this round, on the unchanged testbench, left six top
survivors. Four had no test, and each now has one written from the
specification.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Test
   * - 2
     - port 1's arbiter treats the grant in flight as always present, so it
       never grants with two copies held
     - workload run: while every slice streams to its own port, all ports are
       held not ready for 1 to 12 cycles and then 30. Each port must offer a
       copy in every cycle in which ready is high. The mutant leaves a one-cycle
       gap on port 1 after each stall
   * - 19
     - slice 3 lends SHARE plus its count, modulo 256, while its count is still
       below 512 - SHARE
     - lending run, two new windows: each lender starts a two-node walk every
       4 cycles, so its count stays under 512 - SHARE while its queue empties
       between walks, and its borrower must see the share of a borrower with no
       credit. The mutant gives slice 1 0.1875 of the slots instead of 0.1250
   * - 27
     - slice 6 compares the next field of a last node coming out of a bank with
       the pending write, and not that of a node that continues
     - list_hazard run: every slice streams single-copy descriptors whose node
       names the written node in its next field, in each bank in turn. No walk
       points at the node, so the write lands at once and costs one intake
       transfer. The mutant cancels the write until WRITE_HOLD stops the
       intake, and slice 6 loses 5 transfers
   * - 100
     - every last-flag write of slice 7 also writes word 25
     - order run: the last-flag sweep now covers every word of every slice, at
       five bit positions per word in each slice (positions 4k to 4k+4, modulo
       32, in slice k). The mutant makes multi-copy heads of slice 7 look
       single-copy, and a descriptor of the same bucket overtakes each of them

The sweep replaces one that rewrote all 1,024 nodes of one slice. It writes
1,280 nodes, so that every node index leads on to another node in at least one
slice, which the slice draw needs because there every slice carries the
mutant. A first version with four positions per slice wrote 1,024 nodes but
left each word's last node a last node in every slice, and slice survivor 18
(the last-flag lookup of node 392 stuck at 1) came back. The fifth position
closes that gap.

Two survivors change no output, and no test can catch them.

* 3: the N register's clock gate in slice 1 stays open. The N register then
  also loads in cycles without a pass or a list read, but every user of its
  cursor, node and parity flag is qualified by n_pass or n_read (the copy
  build, the FIFO write, the queue push, the busy clear, the error logs, the
  hazard compare and the read data).
* 103: the gate of entry 1 of crossbar input 1 leaves the reset out of its
  enable. The entry's data has no reset, so the reset only loaded it with
  whatever copy_data held. An entry is read only behind the head and while the
  count covers it (queue_any for the head, a count above 2 for the second
  request), and the reset clears the count and both pointers, so every entry
  that is read was written after the reset.

After the output stage's change (commit c829c9f) the top's draw changed with
the netlist. ``signoff run signoff/mre_top.toml --only
lock,design,bench,coverage,mutants -j 6`` passed every step (bench 16 of 16,
mutants 928 s) and left three survivors: 3 and 103 as above, and 30, which
holds the same N register clock-gate enable of slice 0 open ('m_pass |
m_read' stuck at 1 in mre_list_walker). The argument of survivor 3 covers it
in slice 0 as well, so no test can catch it either. The top's draw now stands
at 28 of 30 and 19 of 20.

The slice's two survivors are those of the last round: the stage-M clock
gate's enable stuck on (the registers load the same values on the edges that
matter) and the high recirculation macro's write clock inverted (a new entry
is read three or more edges after it is written).

Port stage
----------

The enqueue port stage (commit 8277dd7) replaced the three-entry output
stage, and the testbench gained the runs that the new stage needs, written from
the specification: in the backpressure run, ready toggling every cycle, one
port and then all eight held low for 1,000 cycles and released, and one slice
sending every copy to one port (FIGURE single_port_copies_per_cycle 1.0000
over 2,000 cycles); in core_reset, a third round with intake valid held high,
ready toggling and every port stage full when the reset comes; in stall, a
second list write after the needed port was held low for over 1,500 cycles.
The workload checks a latency of exactly 9 cycles. Each new check failed on a
broken copy of the RTL, kept outside the repository: ENQ_DEPTH 5 (single-port
figure 0.8335), a port gate closing one edge late, the count left out of the
reset, a credit on every ready, a read pointer moving on an empty stage, and
a valid kept after the last entry pops.

``signoff run signoff/NAME.toml --only bench,coverage,mutants -j 4`` at both
levels on the new RTL and testbench:

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Lines and branches
     - Mutants, all modules
     - Mutants, control logic
   * - mre_top
     - 16 of 16
     - 647 of 647, 227 of 227
     - 28 of 30
     - 19 of 20
   * - mre_slice
     - 15 of 15
     - 408 of 408, 144 of 144
     - 28 of 30
     - 20 of 20

Every mutant drawn in the port stage, port register, arbiter and reset tree
was caught. The top's survivors are 3 (slice 1's N register gate held open,
as above), 21 (slice 4's busy word 1 gate held open, whose flops keep their
value when no set or clear comes) and 102 (the reset left out of the gate of
entry 1 of crossbar input 1, the case of 103 above). The prover could not
decide them, since it does not model the memories. The slice's survivors are
the two above. The twelve runs took 39.4 s together on a quiet machine, and
the order run is still most of it.

Coverage
--------

Coverage joins CI at both levels. All twelve runs reach every line and branch
of both levels' RTL, so no exclusion is needed. Two points in constant
functions or in code that constants switch off are not counted.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - mre_slice
     - 100%, 408 of 408
     - 100%, 144 of 144
   * - mre_top
     - 100%, 622 of 622
     - 100%, 212 of 212

Runtime
-------

With the final testbench the twelve runs took 27.2 s together in the slice's
bench check and 27.0 s in the top's, with the machine's load between 2 and 3
on 15 cores (the first runs of this round, at a load of 4 to 9, took 33.4 s).
The order run is 11 s of it, most of that the last-flag sweep's register
writes. The new tests added 25 us of simulated time (list_hazard 30 to 48 us,
lending 32 to 39 us), and the sweep over every slice took the order run from 180 to
207 us.

Both function steps of CI now run coverage as well. The figures of this
record come from ``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants -j 3`` at each level on the final
testbench, with the load between 2 and 3:

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - design, bench, coverage, mutants (check times)
   * - mre_slice, lock to mutants
     - 8 min 19 s
     - 13 s, 121 s, 111 s, 497 s
   * - mre_top, lock to mutants
     - 19 min 28 s
     - 4 s, 95 s, 100 s, 1,167 s

The steps were not timed with -j 12. They used 75 min of processor time
together (23 min for the slice, 52 min for the top), and the two coverage
checks took 3.5 min of wall time at -j 3, most of it two serial bench builds.
The earlier CI run took 22 min for all six steps with -j 12, and the mutants
checks are no slower than before (the top's took 1,263 s with the old
testbench and 1,167 s with the new one at -j 3), so coverage should bring an
idle machine's run to about 23 to 24 min, within the 20 to 25 min aim. The
estimate is not a measurement.

Slice control port
------------------

A fault outside the draw passed every step of CI: the reset value of the
stage A register's list-read flag in mre_admission set to 1 instead of 0.
After each reset that flag moves through stages M and N as a list read, and
the slice raises ctl_done, with ctl_error low and ctl_rdata from an empty bank
select, on the fourth clk edge after its rst_n rises, with no access
outstanding. The top's bench cannot see it, and no output of mre_top shows
it. The control master loads its slice response and its response register on
that done, but raises no ack because no access waits. Every later access
loads both registers again on its own done, on the edge that raises ack. The
APB side starts a slice access only once it sees CORE_UP, which rises two
edges after the slices' rst_n and then passes two pclk flops, so the first
request reaches the master long after the stray done.

The slice now has a bench of its own, ``tb/mre_slice_tb.sv``, which drives
mre_slice alone and is an extra bench of the slice's configuration, so it
counts in the slice's coverage and mutants checks. Its two runs
(``+test=control`` with seeds 1 and 2, 3,043 and 3,052 cycles) check at the
slice's ports, from the third edge of each reset to the end:

* exactly one ctl_done for each ctl_valid, within 16 cycles, and none with
  no access outstanding or while the slice is in reset;
* ctl_rdata and ctl_error against a register model: reset values, write and
  read-back, unmapped offsets and writes to read-only registers, and list
  writes read back through LIST_READ and LIST_READ_HIGH (only nodes that the
  run has written);
* copy_out_valid low with no descriptor, desc_in_ready high with the intake
  empty, and the credit words under each lending setting of SCHED;
* five core resets after power-up: two at the minimum length while idle, one
  while lending on both links, one that falls in the cycle of a ctl_valid
  and one a few cycles into an access.

On the unchanged RTL each run passes in 0.04 s. With the fault both fail
after the power-up reset (seed 2 at cycle 78):

.. code-block:: text

   BENCH FAIL ctl_done with no access outstanding, 4 edges after rst_n rose (cycle 76, 67.564 ns)

``signoff run signoff/mre_slice.toml --only lock,design,bench,coverage,mutants
-j 4`` on the RTL of a3ee2d8 with the new bench, and
``--only bench,coverage,mutants -j 4`` on a scratch copy with the fault:

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - Coverage
     - Mutants, all modules
     - Mutants, control logic
   * - before, RTL of a3ee2d8
     - 15 of 15
     - 100%, 100%
     - 28 of 30
     - 20 of 20
   * - with the slice bench
     - 15 of 15
     - 100%, 100%
     - 28 of 30
     - 20 of 20
   * - with the slice bench, fault in the RTL
     - 15 of 15
     - fails on the slice bench's run
     - not drawn, the check fails on the slice bench's run with no mutant on
     - not drawn

The survivors are those of the previous round. Five other faults, each in a
copy of the RTL and run on the slice bench alone, fail both runs:

.. list-table::
   :header-rows: 1

   * - Fault
     - First failure, seed 1
   * - share field reset to 0x81
     - read of SCHED returned 0x02000081 (cycle 125)
   * - ctl_error on a LIST_DATA_HIGH write
     - write to LIST_DATA_HIGH with ctl_error 1 (cycle 159)
   * - LIST_INDEX left out of the reset
     - read-back of node 0 after a core reset (cycle 1241)
   * - first lending cycle after a reset sent east
     - first credit after the core reset lent east (cycle 917)
   * - LIST_READ_HIGH returning node bits 1:0
     - read of LIST_READ_HIGH for node 0 (cycle 410)

The slice bench does not cover everything. The sign-off command's gatesim
check runs only the design's own bench, and its release bars count coverage
and mutants by that bench alone. Both runs were made by hand in the
command's gate-level harness (its flattened netlist and cell models) on the
synthesized slice, from three random starts and from all ones, and each
passed. They were not run on a final netlist, since no slice layout was built
for them. Built instead with the kit's own cell models, which Verilator
times without their specify blocks, the netlist fails the LIST_READ_HIGH
read-back at cycle 410, and Icarus passes on the same netlist. It runs at RECIRC_DEPTH 64, because a bench may not
override a parameter; the list-read flag's path does not pass through the
recirculation queue. A probe with the intake buffer's ready reset to 1 passes
both benches. It shows only while the slice is in reset, where the interface
does not define desc_in_ready, and the top's intake gate hides it. The
control port's input registers have no reset, so a ctl_valid that the slice
samples on the last edge of a reset would run after it. The top's control
master cannot send one there, and the bench does not. The bench drives no
descriptors and does not reach a second LIST_WRITE while a write is pending,
since with no traffic a write lands before the next can arrive.
