Top: global route over the slices, and the first routed top
=========================================================

Level mre_top on the RTL of commit c829c9f (output stage with the ready on
its D multiplexers), the 80 um spine of commit bc17dc9 and the routed slice's
views. Built by ``make top-finish THREADS=8``; SS for setup, SS and FF for hold.

M7 over the slices
------------------

The earlier global routes of the top overflowed on the vertical layers over
the south row, where the enqueue buses cross it. A diagnostic session on the
placed top (``global_route -congestion_iterations 0 -allow_congestion``, two
threads) counted each layer's resources in four variants:

.. list-table::
   :header-rows: 1

   * - Variant
     - M7 resources (original)
     - Total overflow
   * - as built
     - 1,261,768
     - about 116,000
   * - the top's M7 straps removed
     - 1,386,306
     - about 116,000
   * - the slice instances removed
     - 3,052,744
     - 141 (no macros to reach)
   * - the slice master set to class CORE for the call
     - 3,052,744
     - 2,576

The global router of this OpenROAD build (26Q2) gives a block-class master no
capacity on any routing layer over its outline, M7 included, although the
slice's abstract obstructs only M1 to M6. With the master read as a core-class
cell it applies the obstructions and pins layer by layer, as it does for a
standard cell, and M7 over the slices keeps its tracks. The detailed router
reads the abstract's layers as they are.

``flow/mre_top/routable_blocks.tcl`` therefore sets the slice master to CORE
for the length of each ``global_route`` call of the top's route and ECO stages
and back to BLOCK when the call returns, so placement, detailed routing and
every written database see a block. It errors out when the master is missing
or is not a block. The top's stages also stop the first global route after 15
congestion iterations and keep its routes with the overflow that is left
(``-allow_congestion``), since each iteration took about 100 s.

Overflow on the horizontal layers
---------------------------------

With M7 open, the first pass on the clock-tree database read 23,513 overflow
(M2 10,256, M4 7,323, M6 5,009, M3 245, M5 177, M7 503). The horizontal
overflow lies in the south band of the spine at the east end of each south
slice's copy pins (x 100 to 110, 200 to 222, 325 to 333 and 425 to 444 um,
y 90 to 120 um), where the 128 copy pins of a slice (31.6 um of its spine edge
on M5) meet the 512 entry flops of its crossbar input buffer, placed in a
10 um band. One net of the H-tree, ``clock_column3_out``, read a usage of 200
in 35 gcells along its column in that pass; its double-width rule does not
cause it (the same pass without the rule read the same total).

Taller bands for the input buffers and the output stages (16 and 14 um for 10
and 10) were tried: the same pass read 38,081, with the same hot spots, and
the clock-tree stage read -171.6 ps at SS against -158.5 ps. The change was
taken back.

The flow stage with the stock quarter held back on every layer and 15
congestion iterations then ran its first global route for over 50 minutes:
after the 15 iterations the router dropped the double-width rule of
``clock_centre_out`` (GRT-0273) and began another 15. It was stopped. The
same diagnostic pass with less held back read:

.. list-table::
   :header-rows: 1

   * - Held back on M2 to M7
     - Overflow, first pass
     - After 5 congestion iterations
   * - 0.25
     - 23,513
     - not run
   * - 0.15
     - 11,337
     - 1,579
   * - 0.10
     - 8,717
     - 1,246

The top's stages now hold back 0.15 (``ROUTE_ADJUSTMENT`` in the top's
settings; the slice keeps 0.25) and stop the first global route after 8
congestion iterations.

Placement and clock tree on the new output stage
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS at SS
     - Other figures
   * - placement (ideal clocks)
     - -82.9 ps, -53.1 ns
     - 42,638 cells, 7,586.4 um2; spine 20.7% used
   * - clock tree
     - -158.5 ps, -137.5 ns
     - FF -4.6 ps; hold met at SS (+7.0 ps), -0.3 ps at FF; 1,078 hold
       buffers, 0.8% of the cell area; SLVT 7.3%
   * - H-tree report
     - taps 317.8 to 319.9 ps SS (2.1 ps), 208.3 to 210.2 ps FF (1.9 ps)
     - insertion at most 583.0 ps, skew across the hierarchy 85.7 ps SS and
       66.2 ps FF; worst neighbor hold +71.6 ps SS, +18.4 ps FF

The violating endpoints after the tree, grouped by start and end (a
diagnostic session on the clock-tree database with placement parasitics):
all 1,024 copy bits of the eight output registers from their port's ready
(-113.2 to -158.5 ps), the stage states from ready (-56.4 to -123.1 ps), 366
copy outputs (down to -70.6 ps, against -135.3 ps with the earlier stage),
the reset register into about 120 clock-gate enables (down to -95.2 ps), the
arbiters' pop and grant paths (down to -111.1 ps) and scan inputs into the
east slices in func (down to -114.3 ps).

The worst ready path at SS, with its input delay counted from the clock's
mean arrival (545.5 ps)::

    1132.2  enq5_ready (in)
    1175.1  input buffer and one rebuffer
    1273.2  AO21x2, after 49.6 ps of wire (150 ps slew), the crossing
    1311.2  AOI21x1                          leave and the stay load
    1425.6  four buffers to the selects       137 loads
    1449.5  AO21x1 at the D pin of data[66]   required 1290.9

The output register's clock comes from its gate at 455.5 ps at the early
derate, 90 ps ahead of the reference, and the selects' tree takes 114 ps.
Reaching the multiplexers instead of the gate enable took the worst slack from
-162.6 ps to -158.5 ps only, and spread it over every copy bit.

First global route
------------------

``make top-groute THREADS=8`` on that clock tree: the first pass and 8
congestion iterations ended with 1,078 overflow (router's total), in about
12 minutes. With global-route parasitics and before repair, setup read
-488.3 ps at SS (TNS -184.2 ns): scan inputs in func across the die to slice
7, crossbar heads into far output stages, and grant into pop.

The same picture from a diagnostic session (the first pass and 8 iterations
on the clock-tree database, global-route parasitics, no repair), grouped by
start and end:

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints
     - Worst, ps
   * - grant and crossbar heads into skid and output registers
     - 939
     - -286.6
   * - enqueue ready into the copy bits' D multiplexers
     - 818
     - -149.9
   * - copy outputs
     - 260
     - -177.5
   * - arbiter grant and pop paths
     - 121
     - -245.4
   * - reset register into clock-gate enables
     - 140
     - -255.5
   * - scan inputs into the east slices in func
     - 11
     - -362.5

On M7 the crossing of the south row costs the ready 20.5 ps of wire (49.6 ps
with the placement estimate), and the worst ready path reads -101.2 ps at port
5 and -149.9 ps at port 0; the output register's clock still comes 58.5 ps
ahead of the reference. The crossbar paths, which the placement estimate
passed, now lose 150 to 290 ps on the detours of the congested south band.

The flow stage's first global route ended in about 6 minutes. Its repair of
309 slew violations (511 buffers) and the setup and hold repairs each
followed by an incremental global route took the next hour, and the last
incremental route stopped the stage with GRT-0232 (routing congestion too
high), since only the first call kept its overflow. The stage ran 74 minutes
in all and wrote no database. The top's wrapper now passes
``-allow_congestion`` to the incremental routes as well; a session that
replaces the router stub with a printout showed the three calls' arguments,
but the stage has not been run with it. The stage's timing after repair,
detailed routing and everything after it were not run.
