Top: closure after the second full pass
=======================================

Level mre_top rebuilt for the plan's second revision: the enqueue port stage
in the die's south margin, the port registers (stage Q) at the spine centre,
the reset register tree, 64 top scan chains, the larger slice, the H-tree's
tap buffers and the long-net buffering before global route. Figures are the
flow's own reports (``build/mre_top/logs`` and ``reports``) at SS unless
another corner is named; placement and clock-tree figures use the placement
estimate of the wires.

Slice
-----

The slice's outline is 104.976 x 92.88 um (from 101.088 x 90.72 um). The
first outline had been sized at 53.9% on the scan netlist, and the routed
slice stood at 58.1%, since its clock tree, repair and hold buffers grew the
cell area by a factor of 1.131. The outline now counts the scan netlist's
cells with that growth, within the die's 140,000 um2, which caps it at
105 x 94.5 um on the placement grid. The routed slice stands at 54.4%
(3,333.2 um2 of cells and 1,968.4 um2 of macros), 52.2% when placed. The die
is 469.9 x 293.76 um, 138,039 um2.

write_timing_model sets every derate aside, so the slice's Liberty views
carried the plain setup and hold of its inputs, and flat timing at FF found
about 5 ps more hold at the slice inputs than the top saw through them
(-10.3 ps flat, -5.3 ps on the top). The views now time each input again with
the sign-off derates (0.95 and 1.05 on cells and nets, 0.90, 1.10 and 1.10 on
the typical-only memories) and write those values. On the old layout the FF
hold at ctl_addr grew from 119.1 to 125.6 ps, at ctl_wdata from 124.3 to
131.1 ps and at copy_out_credit from 107.1 to 114.4 ps. The clock-to-output
arcs stay plain, since the top derates the slice as one cell.

.. list-table::
   :header-rows: 1

   * - Slice, ``make slice-views THREADS=6`` (45 min 50 s)
     - Setup SS
     - Hold SS
     - Hold FF
     - Hold buffers
     - SLVT
   * - final database
     - +0.8 ps
     - +0.8 ps
     - +4.5 ps
     - 603 (1.1% of cell area)
     - 3.3%

The slice's full sign-off run on it (27.6 min) passed 27 of 28 checks; the
record check failed on the figures that the change moves (die area, the
latency of 9), until the run with ``--record``.

Enqueue port stage through placement
------------------------------------

Four placements of the top were needed before the port stage placed clean.

.. list-table::
   :header-rows: 1

   * - Commit
     - Placed setup
     - TNS
     - Worst class and its cause
   * - 8277dd7
     - -103.1 ps
     - -2,144.5 ps
     - copy paths: an entry flop drove 85 um to a gain buffer in the spine,
       since its scan chain climbed from the margin across the south row
   * - a680d50
     - -90.0 ps
     - -705.3 ps
     - the same class: the chain's last flop drove its scan_out wire to the
       west edge through a buffer that repair put 85 um away
   * - b776f7d
     - -89.2 ps
     - -668.1 ps
     - the same: remove_buffers had taken out the stitch's scan_out buffers
   * - 02ec734 to cfd07f9
     - -0.4 ps
     - -0.7 ps
     - copy path of port 0, the read pointer copy's 32 selects behind a
       BUFx2 and a BUFx24

Synthesis had folded the ready's select into enable and synchronous-reset
logic (the flops came out as $_SDFFCE_), so enq0_ready passed five gates to the
read pointer copies. The select is now a module that synthesis keeps apart
(mre_ready_select), and the ready passes an inverter and an AO21. The port
register's valid crossed the south row and then the stage's count logic
(+9.9 ps), so it is now loaded in the port stage from the granted flag, on the
same edge. The margin's flops take chains of their own, and a buffer beside
each chain's last flop takes the wire to its scan_out port, inserted after
remove_buffers. The kit's 320 ps slew limit is set on every pin for the
placement's repair, since the slices' pins have none: slice 7's scan inputs,
460 um from their ports, had kept one BUFx24 with a 2.3 ns slew.

Named paths of the last placement (``reports/place.named.rpt``), ideal
clocks:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
   * - request to arbiter
     - +28.7 ps
   * - arbiter to grant copies
     - +106.6 ps
   * - head to port register (R3-2)
     - +243.6 ps
   * - port register to port stage
     - +278.4 ps
   * - credit to arbiter
     - +291.7 ps
   * - enqueue copy of port 0
     - +0.5 ps
   * - enqueue ready of port 0
     - +72.9 ps

H-tree and the top's trees
--------------------------

Each slice's clock pin now has a tap buffer (BUFx12f) on the nearest row,
2.4 to 2.5 um from the pin, so that the column nets reach buffers only. The
global router keeps the clock layers for clock nets that reach no register
pin, and the column nets, which had reached the slices' pins directly, ran
78 to 80 um on M3 in the second pass. The wide rule on M6 and M7 is three
times the minimum width (96 nm) with twice the spacing. The deck's M6.W.3 and
M7.W.3 flag an even multiple of the minimum on edges whose facing edge lies
within 641 nm; at 96 nm a wire end is 96 nm long and a jog of k tracks leaves
an edge of 64k - 96 nm, both odd multiples of 32 nm. Five times the minimum
made the detailed router leave the guides in a route of the clock nets alone.
The check htree_layers takes the net from a tap buffer to its slice's pin as
the pin's access while its wire stays within 4 um. On the second pass's
databases the tree fixes gave, at global route, taps 2.2 ps apart, every H-tree
net on M6 and M7, clock-pin slew at TT 44.5 ps (62.3 ps before) and the top's
registers within -36.5 and +33.7 ps of their mean (44.45 ps allowed).

The port stages put 6,900 registers in the south margin, across the south row
of slices from the spine. Hung on the spine's branches, they took the spine's
registers with them, and the padding of early leaves, which aimed at the mean
of the top's registers, raised that mean further:

.. list-table::
   :header-rows: 1

   * - Tree (placement of 87aabe6)
     - Taps and spread
     - Top branches against the target
     - Insertion at most
   * - margin on the spine's branches, padding to the mean
     - 335.8 ps
     - 627 to 649 ps against 542.9 ps, padded to a mean of 659.7 ps
     - 736.5 ps
   * - margin roots on the column's net, padding to the target
     - 341 to 363 ps, 21.6 ps
     - spine 547 to 576 ps, margin 565 to 576 ps
     - 587.9 ps
   * - margin roots below a buffer of the column
     - 337.6 ps
     - margin 557 to 608 ps against 544.6 ps
     - 622.1 ps
   * - margin roots on the pair's net
     - 394.0 ps
     - target 601.0 ps
     - 623.8 ps
   * - margin roots below a buffer beside the column buffer, on the pair's
       net
     - 337.1 to 339.8 ps, 2.7 ps
     - margin 518 to 571 ps against 548.1 ps
     - 589.0 ps

On the column's net the wire to the margin delayed the south row's tap, which
lies on its way. The last form keeps that wire off every H-tree net but the
pair's, where it loads one buffer input beside the column buffer's. Its
clock-tree stage read, at SS, skew across the hierarchy 88.5 ps and
insertion 589.0 ps, and at FF 55.4 ps and 367.5 ps (placement estimate).

Enqueue paths at the clock-tree stage
-------------------------------------

The enqueue budgets count from the register whose clock arrives nearest the
mean (the sign-off helper that the constraints source). With SS and FF loaded
together, as the repair's session has them, that is another register than at
SS alone, as sign-off times it: the copies read 0.0 ps in the repair's session
and -24.2 ps in the stage's own SS report. A last setup repair therefore runs
at SS alone. ``make enqueue-paths LEVEL=mre_top`` on the stage's database:

.. list-table::
   :header-rows: 1

   * - Clock tree
     - Worst ready path
     - Worst copy path
   * - margin registers aimed 30 ps ahead of the target, repair with both
       corners
     - +2.6 ps (port 2)
     - -17.6 ps (port 7)
   * - the same, last setup repair at SS alone
     - -38.1 ps (port 0)
     - +48.6 ps (port 3)
   * - margin registers aimed at the target (commit bfdc66b)
     - +1.7 ps (port 1)
     - +0.5 ps (port 1)

In the second row the budget's reference register was an entry flop of port 1
(clock 583.3 ps late, 494.1 ps early at SS), and the read pointer copies that
capture the ready were clocked at 501.6 ps late and 432.7 ps early. Between
the ready path's launch at the late arrival and its capture at the early one
lie 150 ps, of which about 70 ps are the two registers' nominal difference and
the rest the 5% derates on clock paths of 500 ps, which no common-path credit
removes for a budget counted from a reference pin. The two paths together have
about 10 ps to spare, so the margin's registers now aim at the target like
the rest, which moves about 45 ps from the copy paths to the ready paths.

With the margin's registers aimed at the target, every enqueue path is
positive at SS at the clock-tree stage, as the plan asks before routing. Port
1's paths, from ``reports/cts_enqueue_SS.rpt``:

.. code-block:: text

   port    ready (ps)    copy (ps)
   0             10.0          0.9
   1              1.7          0.5
   ...
   7             14.6          0.9

   enq1_ready (in) -> input port buffer -> clone BUFx16f -> u_ready_select AND2, AO21
     -> read pointer copy D; launch at the reference register's late clock
     plus 578 ps, capture at the copy's early clock, 25 ps uncertainty
   read pointer copy QN -> gain buffers -> OA222 -> NAND2 -> port buffer -> enq1_data

The stage's own reports (``logs/cts.log``):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - setup WNS, func
     - +0.5 ps
     - +122.6 ps
   * - hold WNS, func
     - -22.3 ps (TNS -175.9 ps)
     - -23.1 ps (TNS -879.6 ps)
   * - taps (spread)
     - 337.1 to 339.8 ps (2.7 ps)
     - 215.9 to 217.8 ps (1.9 ps)
   * - insertion at most
     - 579.6 ps
     - 362.8 ps
   * - skew across the hierarchy (top with the slices' views)
     - 65.1 ps
     - 50.7 ps

The stage holds 61,551 cells (11,301.2 um2), 1,580 hold buffers (0.8% of the
top's cell area) and 6.5% SLVT.

The hold misses are the enqueue readies into the port stages' valid
registers and read pointer copies. The ready's budget counts from the early
clock of the reference register and its capture from the late clock of the
read pointer copy, about 340 ps from clk at FF, and no common-path credit
applies to a budget counted from a reference pin. The final setup repair at
SS alone took out the hold fixes that the two-corner repair had put on these
paths, and the ready paths have no more than 15 ps of setup left at SS for a
delay that would hold them at FF. Not yet tried: a clock for the port stages'
interface registers with less of its path outside the reference register's,
or a hold fix on the ready paths that the SS setup repair keeps.

Not run in this record: global and detailed route, the ECO, the final
database and the top's sign-off run on this revision. The second pass's
sign-off figures stay in ``runs/top-full-pass.rst``.

Global route
------------

The global-route stage of commit bfdc66b (``make groute LEVEL=mre_top
THREADS=8``, 20 min) buffered 1,185 long nets before the first pass, which
then left 275 overflow (M6 184, M7 36, M4 26, M5 24, M3 5). After repair and
the incremental routes, the congestion report still held 131 cells with an
overflow of one or two, all at the slices' pins: along the south row's spine
edge on the copy data and control nets, and at the credit pins of slices 4
and 5 on their west and east edges (``doc/images/mre_top_groute_congestion.png``,
written by ``scripts/marker_map.py`` from the report). The second full pass
routed these edges without overflow, so the new slice's pin access is the
first suspect. Timing on the global-route estimate:

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Setup WNS
     - Hold WNS
   * - SS, func
     - -1.5 ps
     - +12.0 ps
   * - SS, shift
     - -569.8 ps
     - +12.0 ps
   * - FF, func and shift
     - +123.1 and +343.9 ps
     - +5.3 ps

Insertion reads 514.1 ps at SS and 290.1 ps at FF on this estimate. The hold
misses of the clock-tree stage on the enqueue readies are gone here, since
the global-route estimate shortens the clock paths, so they are to be judged
again on the extracted route. The shift-mode miss is the scan enable: its 14,000 loads hang
on a chain of about 30 buffers (wire and load_slew buffers of the resizer),
2.5 ns from the port, where the clock-tree stage had met shift at SS
(+72.0 ps). Two more runs of the stage, with the scan enable's tree held through
the long-net repair before the first pass (commit 6037954) and then through
every repair of the session, gave the same figures to the tenth of a
picosecond, and both changes were taken back. The chain's buffers (wire47026,
load_slew46892 and the rest) are in the clock-tree stage's database and not
in its tree step's, so the repair of the clock-tree stage built the chain,
where the placement estimate still met shift at SS. The stage was not judged good
enough for detailed routing (overflow left at the slices' pins, and the scan
enable's chain).

Scan enable tree
----------------

The chain's buffers are in the database of the clock-tree stage's enable
step, which builds the scan enable's tree in shift mode with repair_design.
Repaired for slew and wire length alone, the enable's 14,000 loads hung on a
chain 62 buffers deep, 10.1 ns from the port on the placement estimate
(scratch session on the tree step's database). Buffered by gain
(``repair_design -buffer_gain 4.0``) the tree is 15 buffers deep and 5.0 ns
from the port, with 2,755 buffers; gain buffering in shift mode took 13,217
nets, so every other net is held while it runs (commit of this section).

The clock-tree stage's later steps were run again on the same tree step
(``CTS_STEP`` enable, repair, scan and setup, then the judge, by hand with
the stage's key written after them):

.. list-table::
   :header-rows: 1

   * - Figure
     - Chained enable (bfdc66b)
     - Enable tree by gain
   * - setup WNS, func, SS
     - +0.5 ps
     - -33.8 ps (TNS -6.8 ns), the enqueue readies
   * - setup WNS, shift, SS
     - +72.0 ps
     - +71.6 ps
   * - hold WNS, FF
     - -23.1 ps
     - -21.9 ps
   * - worst ready and copy path, SS
     - +1.7 and +0.5 ps
     - -33.9 and +38.6 ps
   * - taps, insertion, skew at SS
     - 2.7 ps, 579.6 ps, 65.1 ps
     - 2.7 ps, 579.9 ps, 65.4 ps

The readies and copies together keep about 5 ps, as before, but the budget's
reference register is another one again (an entry flop of port 0, clocked at
577.7 ps late), which moves 35 ps from the readies to the copies. The
reference is the register nearest the mean arrival, so the split between the
two directions follows whichever register that is after each change. Closing
both directions needs more than 5 ps between them: the ready's select and
port buffer, and the copy's two port buffers in series (found at the
clock-tree stage of bfdc66b), are the first candidates.

The global-route stage on that tree (commit bb39be2, flow of 6da6d66's route
script): shift at SS +13.5 ps (from -569.8 ps), func at SS -23.0 ps (TNS
-344.4 ps), hold +5.6 ps at SS and -3.8 ps at FF (TNS -13.8 ps); the
congestion report holds 177 cells at the slices' pins. Not yet routed in
detail.

Slice rebuilt from its files
----------------------------

The slice's stage keys had moved with the synthesis script's change for the
top's ready select (commit a680d50), although its netlist had not. A clean
clone of commit 5a26fa9 built the slice into an empty folder
(``make views LEVEL=mre_slice THREADS=6``, 39 min): its synthesis netlist and
final database are byte for byte those of the build that was signed off, and
so are the abstract, the three Liberty views and the netlist; the SPEF and
GDS differ only in their date stamps. The slice's full sign-off run was
repeated on commit 60de20f (``signoff run signoff/mre_slice.toml -D
build=build -j 4 --record``): SIGNOFF PASS, 27 checks, with every recorded
figure unchanged (setup +0.8 ps and hold +4.2 ps at the worst corner, power
40.643 mW at SS).

Detailed route of the bb39be2 global route
------------------------------------------

The global-route stage of commit bb39be2 (func -23.0 ps at SS, 177 overflow
cells at the slices' pins) was routed in detail (``make route LEVEL=mre_top
THREADS=8``). The router came down to about a hundred violations in its
first ten iterations and then stalled: each later iteration worked on one
region at a time (one core busy) for up to 18 minutes, and the count fell by
a few a pass. The run was stopped after 2 hours 50 minutes, in its sixteenth
iteration, since the 64 iterations of the step would have taken the rest of
the day; it wrote no database, and the regions that held the last
violations are not known.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Time
   * - 0
     - 54,134
     - 22.5 min
   * - 1
     - 20,160
     - 20.8 min
   * - 2
     - 18,730
     - 14.9 min
   * - 3 and 4
     - 3,571 and 1,645
     - 13.5 min
   * - 5 to 9
     - 846 to 266
     - 13.9 min
   * - 10 to 13
     - 207 to 110
     - 28.3 min
   * - 14 and 15
     - 105 and 102
     - 36.8 min

After the tenth iteration the violations were shorts, end-of-line and
spacing on M2 to M4, 24 shorts on M6 and 3 Rect Only on M7 (the clk port's
net under the H-tree's wide rule, as in the second full pass).

Ports with two buffers in series
--------------------------------

The clock-tree stage's enable step builds the scan enable's tree in shift
mode, where the enable is free, and ran buffer_ports for it. buffer_ports
buffers every port, so each port that placement had buffered got a second
buffer: 2,011 pairs on the global-route stage of bb39be2 (1,275 outputs and
736 inputs), BUFx2 into BUFx2 on every enqueue copy bit. The enable step now
removes the pairs again (1,779 at that step), and the ECO does the same for
a database built before. Removing them on the global-route database of
bb39be2 (placement estimate) moved the copies' worst slacks per port from
+22.8 to +42.2 ps and above, and the readies' from -25.2 ps to -21.9 ps at
worst, since the ready ports' pairs were a hold buffer and the port buffer.

Port stage clock leaves
-----------------------

The read pointer copies, count and valid register of a port stage capture
the ready and launch the copies, so a leaf that clocks them early moves slack
from the ready to the copies. On the global-route estimate the read pointer
copies of one port were spread over 34 ps (ports 0 to 3 and 7 from -33 ps to
+1 ps against the mean arrival, ports 4 and 5 late by 27 to 37 ps;
``scripts/port_registers.tcl``). The ECO therefore delays each such leaf by
buffers (BUFx2, about 16 ps each at SS) until the worst setup slack of the
paths that end at its registers and of those that start there are about
equal, no further than their hold slack at FF allows
(``flow/mre_top/port_leaves.tcl``). A trial on the global-route database
delayed 76 leaves by 99 buffers; its effect on the routed top is not yet
measured.

Clock-tree stage with one buffer a port
---------------------------------------

The clock-tree stage of commit c123be3 (the enable step without the pairs,
the clk port's net at the layer's width), from the same placement:

.. list-table::
   :header-rows: 1

   * - Figure
     - bb39be2
     - c123be3
   * - setup WNS, func, SS
     - -33.8 ps
     - +2.9 ps
   * - setup WNS, shift, SS
     - +71.6 ps
     - +71.3 ps
   * - hold WNS, SS and FF
     - +4.6 and -21.9 ps
     - -18.2 and -24.6 ps
   * - worst ready and copy path, SS
     - -33.9 and +38.6 ps
     - +6.9 and +2.9 ps

Every enqueue path is positive at SS on this stage (ready +6.9 to +14.9 ps,
copies +2.9 to +6.4 ps by port, ``make enqueue-paths``). The hold misses are
the readies into the read pointer copies and valid registers at FF, which
the global-route stage repairs.

The global-route stage on that tree (``make eco LEVEL=mre_top THREADS=8`` in a
clean clone of c123be3, 35 min) read, after its repairs:

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Setup WNS
     - Hold WNS
   * - SS, func
     - -226.9 ps (TNS -645.6 ps)
     - +13.7 ps
   * - SS, shift
     - +24.5 ps
     - +13.7 ps
   * - FF, func and shift
     - +107.2 ps and +360.5 ps
     - +1.4 ps

The stage's setup repair ended at -18.2 ps (50 endpoints, the port stages'
valid registers and read pointer copies). The -226.9 ps appeared in the last
legalization and incremental route after the hold repair: the path from the
core reset's synchronizer into the valid register of port 1 passes a BUFx2
(a long-net buffer of the stage's own wire-length repair) that drives 42 fF
through a rerouted net, 416.8 ps to the next gate on the global router's
estimate. The first pass of the stage's global route left 932 overflow
(M6 747), 575 cells after its incremental routes; the three clock nets at the
spine's middle (the centre net and two column nets) each show a usage of 200
against a capacity of 13 to 22 in the report's two-dimensional cells, an
account of the 96 nm rule, while the layer table's largest overflow on M6 is
4. The detailed route of this stage runs in the same build.

Where the detailed route stalls
-------------------------------

The detailed route of c123be3's global-route stage follows the stopped one
closely (54,462 violations after iteration 0, 222 after 10, 135 after 12,
with the iterations lengthening again from the eleventh). To find the
regions, the same database was routed in a scratch folder for six iterations
only (``detailed_route -droute_end_iter 6``, 6 threads), which writes the
router's report: 545 of its 588 violations lie in the spine centre just
below the spine's middle (x 205 to 255 um, y 105 to 155 um), and 17 more in
the channel between slices 3 and 5 below it. Most are end-of-line keep-outs
and shorts on M2 and M3, with shorts on M4 and M6 and cut spacing on V3
(``doc/images/mre_top_route_trial_markers.png``, written by
``scripts/marker_map.py``). The spine centre holds the arbiters, the pop
registers and the port select of all eight ports (the copy registers of
stage Q and their multiplexers), which take the copy buses of every slice
and send them to the port stages, so that the cells' pins and the buses'
wires meet in one 100 x 40 um region. On the global-route database the
100 x 40 um box around the spine's centre holds 10,886 cells at 46.9% of its
area and 16.0 pins per um2, and the 50 x 50 um box of the violations 6,384
cells at 50.5% and 14.0 pins per um2, against 24% and 6.0 pins per um2 in the
spine beside them (x 100 to 210 um and 260 to 370 um). The global router's estimate showed no
overflow there (its overflow lay at the slices' pin edges and in its
accounting of the 96 nm rule), so the region's crowding first appears in
detailed routing. The fix belongs to the floorplan and placement: a wider
spine centre region, or padding on its cells, and the global router's
adjustment on M2 and M3 raised so that it sees the pins' demand there.

Spreading the spine centre
--------------------------

The first attempt widened the spine centre's region from 100 x 40 um to
150 x 52 um (commit c095e6d). Its placement stage (``make place
LEVEL=mre_top THREADS=8``) met setup (0.0 ps at SS, 55,050 cells), but the
cells did not spread: 10 um bins over the placed die, counted by
``make placement-bins LEVEL=mre_top`` (``scripts/placement_bins.tcl``, cell
area and pins per bin), gave

.. list-table::
   :header-rows: 1

   * - Placement
     - Bins over 50% cells
     - Bins over 12 pins per um2
     - Worst bin
   * - c123be3, region 100 x 40 um, density 0.55, one site padding
     - 45
     - 129
     - 59.8% cells, 21.4 pins per um2
   * - c095e6d, region 150 x 52 um, same placer settings
     - 44
     - 135
     - 60.3% cells, 22.1 pins per um2

The global placer packs a cluster of connected cells to its target density
(0.55) whatever room the region leaves, so the cluster only moved to the
region's south edge, towards the port stages. The clock-tree stage of that
placement was stopped. Three variants were then placed from the same
power-grid database in a scratch folder (global placement, the regions
dissolved, legalization, no repair; stitched scan chains left out, so their
slack is not comparable with the flow's):

.. list-table::
   :header-rows: 1

   * - Variant
     - Bins over 50%
     - Bins over 12 pins per um2
     - Worst bin (pins per um2)
     - Wire (HPWL at the end of global placement)
   * - density 0.55, one site, the region's cells padded by two sites each
       side in legalization only
     - 8
     - 65
     - 18.5
     - 857.9 mm
   * - density 0.55, two sites each side in global placement
     - 1
     - 58
     - 15.6
     - 865.1 mm (+0.8%)
   * - density 0.45, two sites each side in global placement
     - 0
     - 26
     - 13.6
     - 871.6 mm (+1.6%)

The padding weighs most on the small cells of the crossbar's logic, whose
pins set the density that the detailed router meets; lowering the density
spreads the cluster as a whole. For comparison, the slice, whose detailed
route ends in five iterations, holds about 11 pins per um2 over its free
area. Commit d8a18b0 takes the last variant into the flow (density 0.45 in
flow/top.mk, two sites each side in the top's global placement) and keeps
the wider region.

The flow's placement stage of d8a18b0 (``make place LEVEL=mre_top
THREADS=8`` in a clean clone) met setup at SS (0.0 ps, 55,186 cells,
10,205.3 um2). After its buffer removal and repair the same count gives 3 bins
over 50% cells and 122 over 12 pins per um2, the worst in the spine centre
at 36.0% cells and 15.8 pins per um2 (against 60.3% and 22.1 placed at
c095e6d); the densest bins now lie in the port stages' regions in the south
margin (up to 53.2% and 16.0 pins per um2), where the detailed routes of the
earlier placements left no violation of note. The stage's named paths (ideal
clocks, ``reports/place.named.rpt``): request to arbiter +28.3 ps, arbiter to
grant copies +101.8 ps, head to port register +214.4 ps, port register to
port stage +287.9 ps, port gate +157.4 ps, enqueue copies +0.7 ps (port 0)
and +5.4 ps (port 7), enqueue readies +77.8 and +53.7 ps.

Clock tree and global route of d8a18b0
--------------------------------------

The clock-tree stage on that placement (same build) read setup +8.3 ps at SS
in func and +44.0 ps in shift, +124.9 ps at FF; hold -16.0 ps at SS and
-29.3 ps at FF (TNS -1,420.2 ps), on the enqueue readies as before, which the
global-route stage's repair takes. The tree: taps 2.7 ps apart at SS
(337.1 to 339.8 ps) and 1.9 ps at FF, insertion at most 580.2 ps, skew across
the hierarchy 65.7 ps at SS and 52.5 ps at FF (placement estimate, the
slices' views); 62,004 cells, 1,780 hold buffers (0.9% of the cell area),
SLVT 4.5%. ``make enqueue-paths LEVEL=mre_top`` on the stage: every port's
ready path +9.7 ps or more (port 5) and copy path +8.3 ps or more (port 4) at
SS, against +6.9 and +2.9 ps on the denser placement of c123be3.

The global-route stage (same build, 25 min) buffered 1,216 long nets (1,335
buffers) before its first pass, which left 494 overflow (M6 225, M7 103, M4
77, M5 47, M2 34, M3 8) against 932 on c123be3's placement. After repair and
the incremental routes the congestion report holds 233 cells: 145 along the
south row's edges, 30 along the north row's, 53 in the south margin and 5 in
the spine (``doc/images/mre_top_groute_congestion.png``, ``scripts/marker_map.py``
on the report); on c123be3's stage it held 575, 405 of them along the spine's
middle. Timing on the global-route estimate after the stage's repairs:

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Setup WNS
     - Hold WNS
   * - SS, func
     - -6.8 ps (TNS -16.2 ps)
     - +15.6 ps
   * - SS, shift
     - +7.2 ps
     - +15.6 ps
   * - FF, func and shift
     - +97.1 ps and +275.8 ps
     - -3.8 ps (TNS -6.9 ps)

The setup misses are the readies of ports 6, 5 and 4 into their read pointer
copies (-6.8, -6.0, -1.7 ps) and one credit count of port 7's arbiter
(-0.4 ps). The worst ready path carries 51.5 ps of hold repair (a BUFx12f at
the port and an HB1xp67 at the register), put in for FF, so the readies'
window between SS setup and FF hold is what is left to close; the ECO's
alignment of the port stages' clock leaves (``flow/mre_top/port_leaves.tcl``)
works on that window. 63,921 cells (12,193.1 um2), 1,697 hold buffers (0.8%
of the cell area), SLVT 4.8%. The detailed route started on this stage with
no overflow in the spine and timing within 7 ps.

Detailed route of d8a18b0
-------------------------

``make top-route THREADS=8`` on that global-route stage (started 09:53) no
longer stalls in the spine centre. Violations after each iteration:

.. list-table::
   :header-rows: 1

   * - Iterations
     - Violations
     - Time
   * - 0, 1, 2, 3
     - 52,792; 16,446; 14,293; 1,348
     - about 21, 15, 10 and 5 min
   * - 4, 5, 6, 10, 16
     - 236; 101; 90; 54; 26
     - a minute or two each
   * - 22 to 52
     - 18 to 21
     - under two minutes each
   * - 53 to 61
     - 14 to 17
     - under three minutes each

The count levelled at 14 to 19 from the twenty-second iteration on, against
102 after fifteen iterations and up to 18 minutes an iteration on the denser
placement of bb39be2. The last iteration (the 64th) then ran on one thread in
a single region for 75 minutes (a maze search inside one worker, seen in a
debugger's stack of the busy thread), and the route ended after 2 h 48 min
with 14 violations: 13 entries in its report, all shorts on M6, where long
scan-enable, scan and buffer nets (``wire*``, ``gain*`` and ``load_slew*``
buffers) jog into the obstruction of slices 1, 5 and 7 at the channels'
edges or onto the VSS strap beside it. No antenna violation.

Timing on the routed top's extracted parasitics (the stage's own judge
runs):

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Setup WNS
     - Hold WNS
   * - SS, func
     - -85.3 ps (TNS -10,586.9 ps)
     - -14.2 ps (TNS -263.0 ps)
   * - SS, shift
     - -46.8 ps (TNS -142.7 ps)
     - -14.2 ps
   * - FF, func and shift
     - +59.5 ps and +283.3 ps
     - -30.9 ps (TNS -2,508.8 ps)

The worst setup paths: the control master's done flag of slice 5 into the
APB response word (-85.3 ps), the enqueue copies and valid of ports 4 and 5
(-52.6 to -42.6 ps), a func-mode scan output (-49.9 ps), the APB write word
into the control master's copies for slices 6 and 7 (-46.8 ps) and port 7's
select into its port stage (-43.1 ps). The worst hold paths at FF are the
readies of ports 4 and 5 (-25 to -31 ps). Ports 4 and 5 miss on both sides
because their port stages' clock comes late: on the worst copy path of
port 4 the launching register's clock arrives at 590.5 ps against 517.1 ps
at the reference register of the port budget. The late part is the south
plain branch of column 2, where the delay stage after
``clock_column2_south`` reads 127.8 ps on the extracted wire against 103.6 ps
on the clock-tree stage's placement estimate: the branch runs about 100 um
from the spine's edge to the port stages, and the tree was balanced on the
estimate. The ECO's clock-leaf alignment only delays leaves, so it cannot
take that back; the fix belongs to the tree (balance the south branches on
wire closer to the extracted one, or feed the port stages from a shorter
branch). ``make enqueue-paths LEVEL=mre_top ENQ_STAGE=routed
ENQ_PARASITICS=build/mre_top/routed.spef`` gives, per port at SS, ready path
and copy path slack: port 0 +19.8 / +4.6 ps, 1 +13.2 / -9.5, 2 +18.1 /
-15.0, 3 +17.3 / -5.4, 4 +29.6 / -44.1, 5 +25.7 / -52.6, 6 +8.6 / -14.4,
7 +19.8 / -2.7 ps: the readies meet setup everywhere, and the copies of the
two ports under the late branch are the worst.
``make port-registers LEVEL=mre_top PORTREG_STAGE=routed`` stopped
with a segmentation fault in OpenSTA's fan-in search (``get_fanin``) on this
database; it had run on the global-route databases. Not yet resolved.

ECO of d8a18b0's routed top
---------------------------

The first ECO run (``make top-finish THREADS=8``) stopped before its repair:
the removal of doubled port buffers named 904 pairs at ports, most of them a
hold or repair buffer beside the port buffer (a BUFx12f hold buffer ahead of
``enq6_ready``'s port buffer), and hierarchical names among them did not
match by name. Commit 2b600cb removes only pairs whose named buffer is one
of buffer_ports' (``input*``, ``output*``; 45 on this database). The second
run's repair step (extracted parasitics, SS and FF): 45 doubled port buffers
removed; no port stage leaf delayed (the leaf alignment delays a leaf only
where its register's end and start slacks can be balanced, and at ports 4
and 5 both are negative); setup repair resized 1,261 cells, swapped pins on
232 and cloned 95, and reported setup violations left (RSZ-0062); hold
repair found 376 endpoints and reported misses left within its margin
(RSZ-0064); 1,034 resized cells released to the legalizer, 2,967 nets on
them and 2,211 changed nets lose their wires, and the 9 signal nets of the
first route's shorts too. Its route kept the wires of 62,748 nets and routed
4,854: 22,010 violations after its first iteration (12 minutes) and 2,076
after its second, then stopped with DRT-1231 (``g_port[3].u_port_stage.entry[49]``'s
SI pin has no access point, a net that kept its wire), 25 minutes in. The
step took that net's wire away and started the route again from the same
database: 23,751 violations after the first iteration and 3,809 after the
second, then DRT-1231 again 25 minutes in, on another pin
(``g_port[5].u_port_stage.entry[264]``'s D pin, net
``g_port[5].u_port_stage.copy_data[8]``). A restart costs the whole route so
far, since the router writes its wires back only at its end, and each round
found one more such pin, so the run was stopped at the start of its third
round. Commit 6095b67 returns the top's ECO to the shared step's full
reroute, which ended on the second full pass; a route that keeps wires would
need every pin whose neighbours moved found before it starts, which is not
built. No ECO database of this revision exists yet.

Estimates against the extraction
--------------------------------

The routed top of d8a18b0 was read against the flow's two wire estimates
(the platform's layer values with ``set_wire_rc -clock -layer M5``). Per
layer, the extraction's resistance is exactly the rules' single-width table
(M2 29.7, M3 31.3, M4 18.0, M5 19.0, M6 11.9, M7 12.5 ohm/um against the
platform's 46.2, 36.3, 20.3, 19.3, 11.9, 12.5), and its capacitance is
0.18 to 0.23 fF/um, 63% of it coupling on signal nets. The H-tree's wide
rule gets no lower resistance in the extraction (the rules hold one width),
only less coupling through its double spacing (0.12 fF/um, 4 to 17%
coupling). Via resistance lies within 5% of the platform's.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Placement estimate
     - Global-route estimate
     - Extracted
   * - H-tree taps at SS
     - 337.1 to 339.8 ps
     - 277.8 to 280.4 ps
     - 297.7 to 309.1 ps
   * - south feeds, slew at the branch roots
     - 109 to 110 ps
     - 74 to 88 ps
     - 103 to 108 ps, column 2 152 ps
   * - 28 long signal nets, wire and driver delay
     - 0.53 of extracted (median)
     - 0.91 of extracted
     - 

The long signal nets that the repairs buffered with BUFx2 run 1.0 to 2.1
times their Steiner length and 57 to 71% of their wire on M2 and M3, which
the placement estimate cannot see; the global-route estimate sees most of
it. Column 2's south feed carries 13.7 um of M6 and 26 fF of coupling,
which is why it arrives 16 ps after the other three.

Commit ec9563d gives the top's stages layer values fitted to the extraction
(each layer's table value times 1.11 for the detailed route's detours, the
fitted capacitance) and a clock value that puts the estimated taps on the
extracted ones (``flow/mre_top/wire_rc.tcl``; the slice keeps the
platform's values). Re-estimating the same databases with them, the taps
read 300.2 to 302.6 ps at placement and 298.4 to 301.6 ps at global route,
and the long nets' global-route delay 0.98 of the extracted (0.90 to 1.25);
at placement they stay at 0.62, since detours and layers are unknown there.
The clock-tree stage of ec9563d also gives the four south feeds the
H-tree's wide rule.

Spine branches balanced on the extracted clock
----------------------------------------------

On the extracted routed top of d8a18b0 the spine branches' registers lay
-3.4 to +67.7 ps from the tree's target (the taps' mean, 302.6 ps, plus
the slice's insertion, 207.0 ps): column 2 most (gated +29.8, south gated
+54.4, south plain +67.7 ps), the other south branches +16 to +37 ps. No
branch is early by more than 3.4 ps, so the fix needs faster branches. A
threshold swap keeps a cell's outline and pins, so it needs no new wire
and its timing on the extracted parasitics is exact. ``balance_spine_branches``
(``flow/mre_top/clock_balance.tcl``, commit a62e06e) swaps one level of a
late branch at a time, from the root down, RVT to LVT and then to SLVT,
and puts a level back if it would overshoot. On the routed database:

.. list-table::
   :header-rows: 1

   * - 
     - Before
     - After (91 buffers swapped)
   * - branches from the target
     - -3.4 to +67.7 ps
     - -5.6 to +5.7 ps
   * - latest top register at SS
     - 590.5 ps
     - 541.7 ps
   * - setup WNS at SS, func
     - -85.3 ps
     - -69.6 ps (control master's response word, port 7's stage entries)
   * - hold WNS at FF, func
     - -30.2 ps
     - -12.4 ps (port 0's stage, slice 7's intake)

The readies and copies of ports 4 and 5 leave the worst paths: the ready
into ``g_port[4].u_port_stage.read_select[43]`` reads +2.3 ps setup at SS
and +2.5 ps hold at FF. The top's ECO runs the balance first, before the
port leaves' alignment and the repairs; the south feeds' wide rule moves
from the ECO (b89a7ba) to the clock-tree stage.

Port-register measure on the top's supply pins
----------------------------------------------

``make port-registers`` stopped in OpenSTA's fan-in search on every top
database built after c095e6d, the global-route one too: its VDD and VSS
ports have no timing vertex, and the fan-in search dereferences the missing
vertex. Supply ports are now left out by direction, and a port without a
timing vertex, a port register without a clock pin or clock, and an empty
register list stop the script (commit 08570c8). On a global-route database
from before c095e6d the old and new scripts give identical reports. On the
routed top of d8a18b0 (before the ECO) at SS, 87 of 6,720 port registers
lie outside the 44.45 ps limit (42 at FF), all in the port stages of ports
4 and 5 (+44.6 to +58.0 ps), under the late branch above.

ECO of a62e06e on the routed top of d8a18b0
-------------------------------------------

The ECO stage of commit a62e06e (the spine branches balanced by threshold,
then the repairs and the full reroute) ran on the routed database of
d8a18b0 in a checkout of b89a7ba with that commit's ECO scripts
(``make top-finish THREADS=8``; its other stages' keys are d8a18b0's). A
first run of b89a7ba's ECO, which gave the south feeds the wide rule, was
stopped 26 minutes in when the balance above replaced it.

Repair step, on the extracted parasitics: 91 clock buffers swapped (every
branch within 6 ps of the target), 45 doubled port buffers removed, three
port stage leaves delayed by four buffers, slew repair with 331 buffers in
277 nets, setup repair from -48.5 ps to +0.2 ps at SS (62 cells resized,
3 cloned, 12 pin swaps), hold repair from -35.6 to -26.4 ps at FF with
141 HB1xp67 cells; 1,316 nets changed. The full reroute went 53,068 ->
15,748 -> 13,200 -> 1,050 -> 301 -> 92 violations in its first six
iterations and ended with 8 after 64 (1 h 30 min), all M6 shorts at the
slices' west and east edges (the class that e686dfb removes from the global
route; this checkout does not have it). Fill and GDS followed
(``final.odb``, 1,848 hold buffers).

.. list-table::
   :header-rows: 1

   * - Extracted, SS
     - Routed (before the ECO)
     - After the ECO
   * - setup WNS, func
     - -85.3 ps (TNS -10,586.9 ps)
     - -150.7 ps (TNS -7,742.9 ps)
   * - setup WNS, shift
     - -46.8 ps
     - -136.5 ps
   * - hold WNS at SS / FF
     - -14.2 / -30.9 ps
     - -2.6 / -2.3 ps
   * - latest clock pin at SS
     - 590.5 ps
     - 547.4 ps

The setup misses are new and come from the repair itself. After a
``read_spef`` the resizer times every net it changes with wire-load
models, that is with no wire (EST-0027; a repair on the untouched routed
database prints the same warning). Hold repair put its HB1xp67 cells on the
readies' select nets, each driving four to six loads: after the reroute
``g_port[1].u_port_stage.u_ready_select/hold55373`` drives 12.9 fF at
296.9 ps of slew and 155 ps, and the readies of ports 1, 4 and 5 miss by
96 to 151 ps. Slew repair's new buffers were sized the same way:
``wire54977`` (BUFx2) drives 43.4 fF at 290.5 ps in the APB write word to
slices 6 and 7 (-136.5 ps). Everything else improved: hold nearly met, the
latest clock pin 43 ps earlier, and the enqueue copies of ports 4 and 5 no
longer among the misses.

Project checks on this final database (``make signoff-checks``): scan shift
passes at both levels (every chain shifts at the flow's length), the reset
X check passes at both levels, insertion 560.1 ps (limit 595), skew across
the hierarchy 82.5 ps flat (limit 100; 120.0 ps on the second full pass),
tap spread 7.6 ps, hold buffers 1.05% of the cell area over both levels,
SLVT 3.74%, the slice's utilization 54.4%, and the H-tree's 17 nets on M6
and M7 pass. Flat timing misses setup by 176.4 ps at SS in func (136.5 ps in
shift) and hold by 2.3 ps at FF. Once the sign-off run's report existed,
the IR-sum target read 8.21% of the supply over both levels (slice 0.49%,
top 7.73%) against 3%.

ECO repair on extracted parasitics without wire-load timing
-----------------------------------------------------------

The ECO's repair step is rebuilt so that it keeps the timing it is given.
After the balance, setup is repaired by resizing and threshold swaps alone
(``-skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal``),
which keeps every net's extracted parasitics: on the routed database of
d8a18b0 that took setup at SS from -69.6 ps to +0.2 ps with 107 cells
resized (27 up, 80 threshold swaps). Hold misses at FF get delay cells in
front of the endpoint's own pin, beside it (``flow/mre_top/hold_mend.tcl``),
so that no other load of the net changes and the new net is a stub; an
endpoint stays where its setup slack at SS cannot pay about 2.5 times the
hold it needs. The slew repair runs with scan_enable free of its case
value, since a constant net is not repaired and the port stages' scan
enables reached sign-off at up to 1.15 ns (2,920 pins over 320 ps at SS),
and the cells that it placed over a slice go to the slice's nearer north
or south side before legalization, since the legalizer reaches no row from
inside a slice (DPL-0036). A route of this step was not run in the session.

The repair step alone, on the routed database of d8a18b0 in a scratch
folder: 45 doubled port buffers removed, three leaves delayed, sizing to
+0.2 ps, slew repair 1,065 buffers in 1,045 nets with scan_enable free,
200 delay cells at hold endpoints in four rounds, 54 endpoints left with
hold misses whose setup slack cannot pay for a cell (the readies of ports 0
and 5: -11.9 ps hold against +29.3 ps setup at worst).

Sign-off of the ECO of a62e06e on d8a18b0
-----------------------------------------

``signoff run signoff/mre_top.toml -D build=build -j 6`` on that final
database (from the project's checkout at a3dfe70, whose sign-off files
match the ECO's checkout):

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, size, design, structure, equiv, bench, coverage, grid, gatesim,
       macros, crossings, placement, parasitics, corners, power, mutants,
       exceptions, constrained, sdc; clocks (TT clock slew and the port
       registers' skew now pass); DRC on the deck's sample (282 of 1,410
       windows) finds nothing
   * - fail
     - LVS: one short, VDD to ``net53112``, one of the reroute's M6 shorts
       at slice 1's east edge
   * - fail
     - IR: static drop on VSS 7.73% (48.7 mV) against 2.5%, along the first
       row above the south row of slices (y 115.0 um, x 120 to 360 um,
       31 to 49 mV); VDD passes. The power-grid stage's log holds the
       cause: PDN-0195 removed the M2-M5 via arrays of that VSS rail
       (y 115.022 um, beside the slices' 2 um grid halo) at all 76 of its
       straps, so the row reaches the grid only along its M1 and M2 rails.
       The VSS map (``make ir-maps LEVEL=mre_top``,
       ``doc/images/mre_top_ir_VSS.png``) also shows slice 3 as a whole
       over the limit and slice 2 near it, which that rail does not
       explain and which is not yet traced; VDD reads 2.304% at worst,
       in slice 4. The second full pass read 2.501%
   * - open
     - electrical: 2,920 pins over 320 ps at SS (the port stages' scan
       enables, up to 1.15 ns)
   * - open
     - slack: setup -165.3 ps at SS (``enq1_ready`` into port 1's valid
       register, 260 endpoints), -20.9 ps at TT, -6.2 ps on the copy
       outputs at SS, -136.5 ps in shift (APB write word); hold -5.2 ps at
       FF (``enq3_ready``)

The run's verdict: ``SIGNOFF FAIL mre_top (not signed off): 21 passed;
failed: rtl, ir, drc, lvs, clocks, record; open: routing, slack,
electrical``. DRC and clocks failed only because their pending rows had
nothing left under them; the rows were removed, as the run asked. The
routing check finds the route's 8 M6 shorts. The rtl check could not read
the RTL: its reader leaves the port stages' entry arrays as memories, since
each entry is written under its own gated clock and Yosys's memory_map maps
no memory whose write ports have different clocks, and its fallback reader
stops on the SystemVerilog import (a ``tool:`` row; equiv, bench and
gatesim pass). The record check compares with the second full pass's row,
which the revision's die, cells and power have left. Rows for LVS, IR, rtl
and record were added. ``make signoff-checks`` ran the project's checks
on the same database (above).

Clock tree and routes of e686dfb
--------------------------------

A second build of the top (``make top-route THREADS=6`` in a clean clone
of e686dfb, the slice and the top's synthesis, floorplan and power grid
taken over from d8a18b0's build, whose keys they match) places and routes
with the calibrated estimates, the south feeds on the wide rule and M7 kept
off the slices' edges in global routing. Its clock-tree stage put the taps
at 298.9 ps on the estimate (341.1 ps on d8a18b0's), the spine target at
505.9 ps, insertion at most 534.3 ps and skew across the hierarchy 61.6 ps
at SS, taps 2.4 ps apart (1.6 ps at FF); setup is met at SS in both modes
(+9.9 ps func), hold misses by 16.5 ps at FF before routing. ``make
enqueue-paths LEVEL=mre_top``: readies +9.9 ps or more (port 5 the worst),
copies +13.6 ps or more (port 6).

.. list-table::
   :header-rows: 1

   * - Stage
     - d8a18b0
     - e686dfb
   * - global route, first pass
     - 494 overflow
     - 320 overflow
   * - global route, setup at SS
     - -6.8 ps
     - -14.9 ps (TNS -151.0 ps)
   * - global route, hold at FF
     - -3.8 ps
     - met (+5.0 ps)
   * - detailed route
     - 14 violations after 2 h 48 min
     - 0 violations after 1 h 32 min
   * - extracted setup at SS, func
     - -85.3 ps (TNS -10,586.9 ps)
     - -40.5 ps (TNS -663.5 ps)
   * - extracted hold at SS / FF
     - -14.2 / -30.9 ps
     - -4.9 / -10.8 ps

On the extracted layout the spine branches lay -18.6 to +31.2 ps from the
target (column 2's gated branch the latest again), against -3.4 to +67.7 ps
on d8a18b0's. The ECO of 631b18a on this database balanced them with 18
threshold swaps, closed setup by resizing (+0.9 ps at SS before the
reroute) and put 675 delay cells at hold endpoints (45 left whose setup
cannot pay); its reroute had not ended when this record was written.

Power grid halo
---------------

With the slices' grid halo at 1.8 um in place of 2.0 um, the top's
power-grid stage, run alone on the floorplan of d8a18b0 in a scratch
folder, removed no via (76 PDN-0195 warnings and one PDN-0110 before) and
fed the same 216 VDD and 180 VSS points. The change, and the placement key
that now counts ``flow/mre_top/wire_rc.tcl``, make the next build of the
top start from its power grid; no route or sign-off of it was run.
