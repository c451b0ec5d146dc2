Ubinas-MRE top analyses
=======================

mre_top holds the eight hardened slices (u_slice0 to u_slice7), the spine
with the crossbar and the control master, the eight enqueue port stages in
the south margin and the clock H-tree. At the top each slice is timed by its
Liberty view, whose arcs carry the slice's own clock tree behind its clk pin.
Two scripts read a database of the top with its parasitics, so that they can
be run again on every stage:

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Reports in build/mre_top/reports
   * - ``make partition-budgets LEVEL=mre_top PB_DB=DB PB_PARASITICS=P``
     - scripts/partition_budgets.tcl
     - STAGE_partition_budgets_MODE_CORNER.rpt
   * - ``make htree-neighbors LEVEL=mre_top NEIGHBOR_DB=DB NEIGHBOR_PARASITICS=P``
     - scripts/htree_neighbors.tcl
     - STAGE_htree_neighbors_CORNER.rpt

Both default to final.odb and final.spef. The parasitics may also be
``global`` (the global router's estimate) or ``placement``. Each corner is
timed in a session of its own with the top's functional constraints, and the
budgets also in shift mode.

The figures below come from two global-route stages, both with the global
router's parasitics and the same slice (its final database and views, which
its sign-off run judged): the stage of commit 5a26fa9's build, and the stage
of commit c123be3's build, which removes the second buffer at each port.
Neither has been routed in detail, so no figure here rests on extracted
parasitics.

Partition budgets
-----------------

Every slice port is driven or received by a flop at the slice boundary, and
the slice is closed against the port budgets of its own constraints
(Ubinas-MRE specification, Partition budgets). A budget counts from the
slice register whose clock arrives nearest the mean of the slice's
registers, taken late for a max delay and early for a min delay. At the top
that register lies behind the slice's clk pin. The script therefore first
measures its latency on the slice's final database, less the driving cell
that the slice's constraints put on clk, and adds it to the clock's arrival
at each slice's pin:

.. list-table:: Budget reference inside the slice (slice final database,
   extracted parasitics)
   :header-rows: 1

   * - Corner
     - Register
     - Late
     - Early
   * - SS
     - u_admission.g_flag_word[18].word_bits[15]
     - 230.6 ps
     - 190.5 ps
   * - FF
     - u_hazard.pending_node[7]
     - 133.1 ps
     - 111.4 ps

At every bit of a slice port the top's timing then gives the delay that the
slice sees outside, in the sense of its budget:

.. list-table::
   :header-rows: 1

   * - Port and check
     - Delay seen outside the slice
   * - input, max
     - arrival at the pin less the reference's late clock
   * - input, min
     - arrival at the pin less the reference's early clock
   * - output, max
     - period less 25 ps of uncertainty, plus the reference's early clock,
       less the required time that the top's logic leaves at the pin
   * - output, min
     - the reference's late clock plus 10 ps of uncertainty, less the hold
       requirement at the pin

The margin is the budget less the delay seen for a max delay, and the delay
seen less the budget for a min delay. A report has one row for each delay
line of the slice's constraints and each slice, with its worst bit and the
top's own slack at that bit through the slice's Liberty. The tables give the
worst slice of each row.

.. list-table:: Setup budgets at SS, func mode (global-route stages, global
   router's parasitics)
   :header-rows: 1

   * - Slice ports
     - Budget
     - Seen, c123be3
     - Margin, c123be3
     - Margin, 5a26fa9
     - Worst bit, c123be3
   * - rst_n (in)
     - 400 ps
     - 339.9 ps
     - +60.1 ps
     - +60.9 ps
     - u_slice1
   * - desc_in_valid, desc_in_data (in)
     - 560 ps
     - 654.3 ps
     - -94.3 ps
     - -96.5 ps
     - u_slice5/desc_in_data[6]
   * - desc_in_ready (out)
     - 650 ps
     - 603.8 ps
     - +46.2 ps
     - +50.8 ps
     - u_slice3
   * - copy_out_valid, copy_out_data (out)
     - 450 ps
     - 534.3 ps
     - -84.3 ps
     - -71.4 ps
     - u_slice7/copy_out_valid
   * - copy_out_credit (in)
     - 400 ps
     - 399.3 ps
     - +0.7 ps
     - +24.7 ps
     - u_slice7
   * - ctl_valid, ctl_write, ctl_addr, ctl_wdata (in)
     - 450 ps
     - 200.4 ps
     - +249.6 ps
     - +249.6 ps
     - u_slice7/ctl_valid
   * - ctl_done, ctl_rdata, ctl_error (out)
     - 450 ps
     - 400.5 ps
     - +49.5 ps
     - +56.5 ps
     - u_slice7/ctl_done
   * - credit_w_in, credit_e_in (in)
     - 520 ps
     - 268.0 ps
     - +252.0 ps
     - +252.3 ps
     - u_slice0/credit_e_in[1]
   * - credit_w_out, credit_e_out (out)
     - 500 ps
     - 92.6 ps
     - +407.4 ps
     - +408.2 ps
     - u_slice4/credit_w_out[7]
   * - scan_in (in)
     - 400 ps
     - 626.2 ps
     - -226.2 ps
     - -229.5 ps
     - u_slice7/scan_in[21]
   * - scan_out (out)
     - 400 ps
     - 543.7 ps
     - -143.7 ps
     - -166.3 ps
     - u_slice6/scan_out[23]

.. list-table:: Hold budgets at FF, func mode (global-route stages, global
   router's parasitics)
   :header-rows: 1

   * - Slice ports
     - Budget
     - Seen, c123be3
     - Margin, c123be3
     - Margin, 5a26fa9
     - Worst bit, c123be3
   * - rst_n (in)
     - 50 ps
     - 50.2 ps
     - +0.2 ps
     - +1.0 ps
     - u_slice2
   * - desc_in_valid, desc_in_data (in)
     - 50 ps
     - 3.6 ps
     - -46.4 ps
     - -46.5 ps
     - u_slice0/desc_in_data[23]
   * - desc_in_ready (out)
     - 0
     - 95.8 ps
     - +95.8 ps
     - +108.5 ps
     - u_slice0
   * - copy_out_valid, copy_out_data (out)
     - 0
     - 4.1 ps
     - +4.1 ps
     - +1.9 ps
     - u_slice2/copy_out_data[117]
   * - copy_out_credit (in)
     - 50 ps
     - 55.8 ps
     - +5.8 ps
     - +3.4 ps
     - u_slice5
   * - ctl_valid, ctl_write, ctl_addr, ctl_wdata (in)
     - 50 ps
     - 33.8 ps
     - -16.2 ps
     - -16.1 ps
     - u_slice2/ctl_addr[5]
   * - ctl_done, ctl_rdata, ctl_error (out)
     - 0
     - 12.1 ps
     - +12.1 ps
     - +12.1 ps
     - u_slice2/ctl_rdata[16]
   * - credit_w_in, credit_e_in (in)
     - 50 ps
     - 70.4 ps
     - +20.4 ps
     - +21.1 ps
     - u_slice4/credit_w_in[3]
   * - credit_w_out, credit_e_out (out)
     - 0
     - 29.1 ps
     - +29.1 ps
     - +29.7 ps
     - u_slice3/credit_e_out[2]
   * - scan_in (in)
     - 50 ps
     - 41.3 ps
     - -8.7 ps
     - -12.3 ps
     - u_slice0/scan_in[23]
   * - scan_out (out)
     - 0
     - 69.6 ps
     - +69.6 ps
     - +79.9 ps
     - u_slice1/scan_out[0]

In shift mode the functional ports see the same delays, since a delay seen
does not depend on the period. The scan ports' budgets are 4.0 ns there, and
on c123be3's stage the top gives 4,576.2 ps at u_slice7/scan_in[21]
(-576.2 ps) and 4,493.7 ps at u_slice6/scan_out[23] (-493.7 ps) at SS.

Four rows are over their budgets:

- The intake enters at the west and east edges and reaches the slices
  through the top's wire buffers. On 5a26fa9's stage the worst path, to
  slice 5, took 253 ps after the pin through three buffers, where the
  specification's derivation of the 560 ps allowed about 160 ps. At FF the
  nearest slices see almost none of the 50 ps that the slices assume, since
  the top's intake pins have a minimum input delay of 0.
- copy_out_valid enables the clock gate of the input buffer entry that it
  writes. On 5a26fa9's stage that enable lay five to nine cells from the pins
  of slices 0, 1 and 7, long-wire buffers among them (slice 7: two BUFx16f on
  the wire from the pin, 121 ps), and the gates' setup was 68 to 98 ps.
- The control inputs arrive from the control master's registers through two
  cells, 34 ps after the reference's early clock at FF, against the 50 ps
  that the slices assume.
- The scan ports are budgeted like the other spine ports, while the top's
  own scan pins take the whole of 4.0 ns in shift and a token 50 ps in func,
  and the chains of the far slices run up to about 460 um from the west
  edge.

A row over its budget is not a failing path. The slice's own paths keep more
slack than the budget asked for, and the top's slack through the Liberty is
positive on every bit of these rows: on c123be3's stage at least +50.6 ps in
setup at SS (copies of slice 1) and +5.4 ps in hold at FF (scan_in[23] of
slice 0). It means
that the slice's sign-off does not cover what the top gives it at those
ports, so flat timing judges them.

Clock H-tree
------------

A root buffer below the clk pin drives the trunk down the north row's middle
channel to the centre buffer (clock_centre) in the spine. The centre buffer
drives two pair buffers (clock_pair0 and clock_pair1), each of which drives
two column buffers (clock_column0 to clock_column3). A column buffer drives
the tap buffers of its two slices (clock_tap_u_sliceK, beside each slice's
clk pin) and the roots of its two spine branches. The port stages' branches
are fed by a buffer beside each column buffer on the pair's net.

.. list-table:: Taps, rising clock at each slice's clk pin (global-route
   stage of commit c123be3's build, global router's parasitics)
   :header-rows: 1

   * - Slice
     - Column buffer
     - SS early
     - SS late
     - FF early
     - FF late
   * - u_slice0
     - clock_column0
     - 233.0 ps
     - 267.5 ps
     - 134.2 ps
     - 153.3 ps
   * - u_slice1
     - clock_column0
     - 233.2 ps
     - 267.7 ps
     - 134.3 ps
     - 153.4 ps
   * - u_slice2
     - clock_column1
     - 234.2 ps
     - 269.2 ps
     - 135.0 ps
     - 154.4 ps
   * - u_slice3
     - clock_column1
     - 234.3 ps
     - 269.3 ps
     - 135.1 ps
     - 154.4 ps
   * - u_slice4
     - clock_column2
     - 234.9 ps
     - 270.0 ps
     - 135.6 ps
     - 155.0 ps
   * - u_slice5
     - clock_column2
     - 235.0 ps
     - 270.2 ps
     - 135.7 ps
     - 155.1 ps
   * - u_slice6
     - clock_column3
     - 233.5 ps
     - 268.0 ps
     - 134.5 ps
     - 153.6 ps
   * - u_slice7
     - clock_column3
     - 233.8 ps
     - 268.3 ps
     - 134.8 ps
     - 153.9 ps

.. list-table:: Spread, insertion and skew (global-route stages, global
   router's parasitics)
   :header-rows: 1

   * - Figure
     - Target
     - c123be3, SS
     - c123be3, FF
     - 5a26fa9, SS
     - 5a26fa9, FF
   * - tap spread, late arrivals
     - 15 ps
     - 2.7 ps
     - 1.8 ps
     - 1.9 ps
     - 1.2 ps
   * - insertion at most (the slices' registers by their Liberty)
     - 595 ps
     - 531.0 ps
     - 302.0 ps
     - 543.2 ps
     - 317.9 ps
   * - skew across the hierarchy
     - 100 ps
     - 86.1 ps
     - 45.2 ps
     - 89.7 ps
     - 54.5 ps

Insertion and skew are counted as the H-tree report counts them: the top's
registers by their own clock, and each slice's registers at its tap plus its
Liberty's minimum and maximum clock tree paths (177.4 to 236.6 ps at SS,
103.6 to 142.7 ps at FF).

The credit links and the slice-to-spine paths launch and capture on
different branches of the tree. OpenSTA removes common path pessimism (CRPR
enabled, same_pin mode): on a hold path it credits the late less the early
arrival at the last clock pin that launch and capture share. The report's
"clock reconvergence pessimism" line carries that credit, and on every
neighbour path it equals the difference of the two arrivals at the last
common buffer's output.

.. list-table:: Common clock path of the neighbour paths (global-route stage
   of commit c123be3's build, global router's parasitics)
   :header-rows: 1

   * - Paths
     - Last common buffer
     - Credit at SS
     - Credit at FF
   * - credits between slices 0 and 2, 1 and 3, 4 and 6, 5 and 7
     - clock_pair0, clock_pair1
     - 23.8 to 23.9 ps
     - 12.8 to 12.9 ps
   * - credits between slices 2 and 4, 3 and 5
     - clock_centre
     - 16.0 ps
     - 8.4 ps
   * - a slice and the spine registers on its column's branches (control
       master, reset registers, input buffers of slices 1 to 7)
     - clock_column0 to clock_column3
     - 30.6 to 30.8 ps
     - 16.7 to 16.8 ps
   * - slices 0, 1, 6 and 7 and the input buffer registers on the next
       column's branch (copy_out_credit, and the copies of slice 0)
     - clock_pair0, clock_pair1
     - 23.8 to 23.9 ps
     - 12.8 to 12.9 ps

The credit grows with the shared delay, so two sinks share most where the
tree branches last. The pessimism that stays is the 5% derate on the
unshared clock paths. Between two slices it lies below the common buffer,
through the column and tap buffers to the two clk pins (at FF the credit
link from slice 0 to slice 2 launches at 134.2 ps early and captures at
154.4 ps late, of which 12.9 ps comes back), and inside the slices. The
slices' trees sit within their Liberty arcs (the clock-to-output arc of the
launching slice and the hold value of the capturing one), where OpenSTA has
no clock pin to share and gives no credit. A slice-to-spine path also keeps
the derate on the spine's branch below the column buffer, which is about
110 ps long at FF (on 5a26fa9's stage the control master's registers were
clocked at about 238 ps against the column buffer's 124 ps).

.. list-table:: Worst hold slack of each group at FF (global-route stages,
   global router's parasitics)
   :header-rows: 1

   * - Group
     - c123be3
     - 5a26fa9
     - Worst path, c123be3
     - Last common buffer, c123be3
   * - credit links
     - +50.1 ps
     - +49.8 ps
     - u_slice3 credit_e_out to u_slice5 credit_w_in
     - clock_centre (8.4 ps credit)
   * - slice to spine
     - +9.5 ps
     - +9.6 ps
     - control master into u_slice2's ctl inputs
     - clock_column1 (16.8 ps credit)

The credit links keep about 50 ps at FF without a hold cell, since each
crossing holds the launching slice's clock-to-output arc against a smaller
hold value at the capturing slice (183.5 ps against 112.2 ps on 5a26fa9's
stage). The tightest paths are the control master's registers into the
slices' ctl inputs (+9.5 to +15.0 ps across the eight slices on c123be3's
stage), two cells from register to pin. On 5a26fa9's stage four credit nets
at slices 4 and 5 had no global route to one of their pins (EST-0026), so
their wire was estimated in part.

Hold cells are the cells named hold* or of an HB* master. The script counts
those in the logic between the slices' credit, copy and control pins and the
registers beyond them, and sets them beside the crossbar's cells. The
netlist is flat, so only the crossbar's registers and clock gates keep their
module's name (g_input[K].u_input, g_port[P].u_arbiter, g_port[P].u_select,
g_port[P].u_port_stage and the pop registers). The rest of its logic is
counted as the fan-in of those cells, scan and clock pins aside, and of the
enqueue outputs.

.. list-table:: Hold cells against the crossbar's area (global-route stage of
   commit c123be3's build; top cell area 12,221.9 um2)
   :header-rows: 1

   * - Cells
     - Count
     - Area
     - In the spine
   * - hold cells on the credit links
     - 0
     - 0
     - 0
   * - hold cells on the slices' outputs into the spine
     - 0
     - 0
     - 0
   * - hold cells on the spine's paths into the slices
     - 53
     - 3.1 um2
     - 3.1 um2
   * - every hold cell of the top
     - 1,673
     - 99.3 um2 (0.81%)
     - 72.8 um2
   * - crossbar: input buffers
     - 16,403
     - 3,317.6 um2
     - 3,317.6 um2
   * - crossbar: arbiters and pop registers
     - 1,342
     - 169.2 um2
     - 167.7 um2
   * - crossbar: port select
     - 8,911
     - 1,528.5 um2
     - 1,528.5 um2
   * - crossbar: port stages
     - 24,816
     - 4,561.4 um2
     - 325.3 um2 (4,234.5 um2 in the south margin)
   * - crossbar, all
     - 51,472
     - 9,576.7 um2 (78.4%)
     - 5,339.0 um2

The neighbour paths hold 3.1 um2 of hold cells, 0.06% of the crossbar's
area in the spine, so on these stages they take no room from the crossbar.
The crossbar's own fan-in holds 331 hold cells (20.8 um2). The stage of
5a26fa9 read the same 53 cells on the neighbour paths, 1,598 in the top
(95.1 um2) and 9,701.9 um2 of crossbar.
