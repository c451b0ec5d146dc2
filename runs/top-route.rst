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
``-allow_congestion`` to the incremental routes as well.

Global-route stage with the overflow kept
-----------------------------------------

``make top-groute THREADS=8`` at commit ffb852e ran through in 48 minutes: the
first route as before (1,078 overflow: M2 352, M3 33, M4 169, M5 16, M6 467,
M7 41; 1,548,703 um), then repair_design (309 slew violations, 511 buffers),
an incremental route, repair_timing (389 buffers, 2,052 resized, 74 cloned,
110 removed), 97 hold buffers and a last incremental route, each keeping its
overflow. Its congestion report lists 1,379 overflow in 467 gcells, 95% of it
at y 90 to 120 um, the south slices' spine edge and the band above it, and
by x at 220 to 240 um (476) and 440 to 454 um (529), the ends of the copy
pins of slices 3 and 7, then 160 to 180 um (177).

.. list-table::
   :header-rows: 1

   * - Judge (global-route parasitics)
     - Setup WNS, TNS
     - Hold WNS
   * - func SS
     - -458.0 ps, -112.1 ns
     - +7.7 ps
   * - shift SS
     - -22.3 ps
     - +7.7 ps
   * - func FF
     - -354.0 ps, -1.4 ns
     - +0.3 ps
   * - shift FF
     - met (+370.2 ps)
     - +0.3 ps

46,852 cells, 8,196.7 um2; 1,175 hold buffers (0.8% of the cell area); SLVT
9.6% of cells. Clock insertion at SS 165.4 to 520.3 ps (median 484.1) with
global-route parasitics.

The worst paths at both corners in func run from the west edge's scan inputs
into the chain inputs of slices 6 and 7 (-458.0 ps at SS): the 450 um net
from ``scan_in[189]`` has no buffer (111 fF, 3.3 ns slew, 1,111 ps of wire).
The slices' Liberty views give their pins no slew limit, so neither repair saw
the net. The top's ECO stage now holds every pin to the cells' 320 ps limit
for its session and repairs slew and load before its timing repair
(``flow/mre_top/eco.tcl``); the SDC that sign-off reads is unchanged.

Violating endpoints after the stage, grouped by start and end (a diagnostic
session on its database, global-route parasitics, SS; the 41 largest groups,
which the session printed):

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints
     - Worst, ps
   * - enqueue ready into the copy bits' D multiplexers (eight ports)
     - 975
     - -135.2
   * - grant into the skid registers and their gate enables
     - 251
     - -94.4
   * - crossbar heads into the skid and output registers
     - 121
     - -155.7
   * - copy outputs
     - 139
     - -149.6
   * - enqueue ready into the stage states
     - 64
     - -105.5
   * - grant and pop into the output registers, last winner, grant and pop
     - 73
     - -144.4
   * - reset register into clock-gate enables
     - 32
     - -65.8
   * - scan inputs into slices 4, 6 and 7 in func
     - 17
     - -458.0
   * - others (control master, scan outputs, APB command)
     - 8
     - -60.3

The repair took the crossbar paths from -286.6 ps to -155.7 ps and the copy
outputs from -177.5 to -149.6 ps; the ready paths are where the clock tree
left them.

First detailed route
--------------------

``make top-finish THREADS=8`` went on from that database into the route
stage (``detailed_route``, at most 64 iterations, eight threads). The router
found an access point for every pin (3,043 on the slices, none missing on the
cells) and read 675,857 guides. Its iterations, each 14 to 20 minutes:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations
     - 57,683
     - 30,695
     - 26,645
     - 11,948
     - 9,683
     - 8,667
     - 8,212

After iteration 6 the violations were shorts (M2 897, M4 811, M3 646, M6
263), end-of-line keep-outs (M4 1,279, M3 790, M2 627) and cut spacing (V3
306, V4 219), and the iteration used about 2.5 of its 8 threads, so the rest
lay in few regions. At that rate the route would not end within the session,
and it was stopped in iteration 7 after 1 hour 45 minutes. There is no routed
top database.

Where the violations lie: a diagnostic session repeated the route on the same
database (six threads, the same counts in iterations 0 and 1) and wrote the
router's report after iteration 1 (26,888 markers):

- by height, 94% lie at y 90 to 140 um: the south slices' spine edge (98.8
  um), the input-buffer band of the south slices above it, the output stages'
  band (108.8 to 118.8 um) and the crossbar logic beside them; the north
  half's input-buffer band (y 160 to 180 um) holds 1,579;
- by width, the east end (x 440 to 454 um, 5,479, of which 5,018 at y 90 to
  110 um) and the spine's middle (x 160 to 240 um, 10,163); the west end
  (x 0 to 40 um) holds 454;
- by layer, M2 7,848, M3 6,811, M4 5,496, then M5 1,578, M6 1,444 and M7
  1,005;
- by net, almost all are anonymous logic nets of the crossbar and the
  stages (the flattened netlist names them by number), then the slices' copy
  buses (1,891), the supply straps (2,481), the stages' crossbar selects
  (314) and the clock gates' enables.

``doc/images/mre_top_route_markers.png`` shows them, written by
``python3 scripts/marker_map.py REPORT build/mre_top/placed.def
build/mre_slice/views/mre_slice.lef PNG`` from that report (2 um bins, yellow
for one marker to dark red for 40 or more, slice outlines in grey). Besides
the east end and the south slices' copy-pin ends, it shows a line along the
top of the output stages' band (y about 120 um) across the middle of the die
and a column at x about 220 um from the arbiters at the spine's centre down
to slice 3's copy pins.

Sorted by the registers on each marker's nets (a session on the
global-routed database; most logic nets are named only by number), the east
end's markers lie mostly on the nets of slice 7's crossbar input buffer (5,496
on its entry registers and 860 on its head, against 686 on logic alone), the
column at x 220 um on those of the input buffers of slices 3 and 5 (1,653)
and on logic alone (962), and the line at y 120 um on logic alone (2,257,
the crossbar's selects) and the output stages' skid and output registers
(721). The input buffer's 512 entry registers and its head multiplexer pack
against the slice's copy pins, which take the east 31.6 um of its spine edge.

At the east end three things meet in one corner: slice 7's copy pins, which
lie at the east end of each slice's spine edge, the east edge's intake pins
of pipe 7 (M4, 0.096 um apart, y 110 to 122 um) and the east end of output
stage 7 with its enqueue bus leaving for the pins on M7. The spine's middle
holds the arbiters and the ends of slice 3's copy pins (x 200 to 222 um).
The crossbar brings all eight heads (1,024 bits) to every output stage in the
10 um band above the south row, so the south half carries the crossbar's
whole fan-in. Next steps that follow from the map, none of them tried yet:
mirroring the east column so that its copy pins and intake pins stop meeting
at the edge, spreading the output stages and the crossbar over more of the
spine's height, and registering the crossbar's select nearer the input
buffers so that fewer wires reach the south band.

The placement that fed it packs the spine's cells where the groups' regions
and the slices' copy pins draw them: in 5 um bins, 151 bins of the placed top
hold more than 60% of cell area and 17 more than 80% (up to 101%), and a
first global-route pass with no congestion iteration (0.15 held back) reads
8,738 overflow on it.

Spine density 0.35 (trial, not kept)
------------------------------------

To test whether that packing drives the detailed router's violations, the
top was placed again with a global-placement density of 0.35 in place of 0.55
(``PLACE_DENSITY=0.35`` on make's command line, in a build folder of its own,
same commit) and taken through the clock tree, the global-route stage and the
first detailed-route iteration:

.. list-table::
   :header-rows: 1

   * - Figure
     - Density 0.55 (the flow)
     - Density 0.35 (trial)
   * - 5 um bins over 60% / over 80% cell area, placed
     - 151 / 17
     - 18 / 2
   * - first global-route pass, no iteration, placed
     - 8,738
     - 4,538
   * - placement setup WNS, TNS at SS
     - -82.9 ps, -53.1 ns
     - -86.9 ps, -65.6 ns
   * - clock tree setup WNS, TNS at SS
     - -158.5 ps, -137.5 ns
     - -154.5 ps, -140.7 ns
   * - global-route stage overflow after 8 iterations
     - 1,078 (M6 467, M2 352)
     - 1,803 (M6 1,116, M2 222)
   * - global-route stage setup WNS, TNS at SS
     - -458.0 ps, -112.1 ns
     - -476.6 ps, -126.0 ns
   * - detailed route, violations after iteration 0
     - 57,683
     - 59,539

Spreading the cells took the local density down but not the router's
violations, and moved the global router's overflow to the die's ends (x 0 to
20 um beside the 232 scan-out pins on the west edge, 651; x 440 to 454 um at
slice 7's copy pins, 918; mostly y 80 to 100 um, the south slices' spine
edge). The density stays at 0.55; the trial's route was stopped after its
first iteration.

The spine's regions as fences (floorplan change)
------------------------------------------------

The placement behind every run above guided the spine with regions of type
INCLUSIVE: each slice's input buffer, control and reset registers in a band
10 um tall beside the slice, the arbiters at the spine centre, and each output
stage's registers in a band 10 um tall above the south row. A probe of the
placed database counted the cells inside each region's box: every region
held its group's members and no other cell (for example slice_side1: 753
members, 0 others, 27% of its area; output_stage1: 396 members, 0 others,
31%). This placer keeps every cell outside a group out of its region, so the
region is a fence for the rest of the design. The crossbar's multiplexers,
the input buffers' head multiplexers and the repair buffers, which carry no
group's name, could only go in the gaps between the regions: the 10 um gaps
between the output stages' regions lie over the channels, beside the east
end of each south slice's copy pins, and that is where the overflow and the
router's markers gather (x 100 to 120, 200 to 240, 320 to 340 and 420 to
454 um). In a window of 6 x 6 um at the east end of slice 1's copy pins, the
nets were the input buffer's entry registers and their repair buffers.

Placements compared on the same synthesized netlist (``make place``, four
threads, each in a build folder of its own, then the diagnostic pass of
global route with 0.15 held back and no congestion iteration; density is
the count of 5 um bins over 60% and over 80% of cell area):

.. list-table::
   :header-rows: 1

   * - Spine placement
     - First pass overflow
     - Bins over 60% / 80%
     - Setup WNS, TNS at SS, placed
   * - as before (regions of 10 um for input buffers, output stages, arbiters)
     - 8,738
     - 151 / 17
     - -82.9 ps, -53.1 ns
   * - input buffers 35 x 16 um over the copy pins, output stages 30 um tall
     - 23,966
     - 122 / 27
     - -135.2 ps, -87.9 ns
   * - the same with output stages 20 um tall
     - 21,983
     - 123 / 24
     - -129.8 ps, -77.4 ns
   * - input buffers 35 x 22 um, output stages 26 um tall
     - 18,574
     - 142 / 23
     - -122.6 ps, -91.0 ns
   * - input buffers as before, output stages 30 um tall
     - 20,003
     - 101 / 23
     - -176.4 ps, -159.4 ns
   * - input buffers as before, output stages 40 um tall
     - 32,844
     - 118 / 29
     - -189.0 ps, -173.8 ns
   * - no regions
     - 417
     - 55 / 2
     - -234.5 ps, -174.1 ns
   * - regions as before, each group with the logic that feeds only it,
       dissolved after global placement
     - 66,969
     - 263 / 126
     - -92.8 ps, -47.4 ns
   * - the same with output stages 16 um tall
     - 31,707
     - 204 / 68
     - -71.6 ps, -46.2 ns
   * - output registers only (with their logic) 4 um tall at the south row,
       arbiters, dissolved after global placement
     - 361
     - 155 / 20
     - -81.6 ps, -40.3 ns
   * - the same 6 um above the south row (kept)
     - 189
     - 131 / 7
     - -29.9 ps, -15.5 ns
   * - the same 10 um above, with the input buffers' regions as before
     - 2,215
     - 161 / 26
     - -97.5 ps, -25.9 ns

Taller bands made it worse, since a taller fence shuts the crossbar out of
more of the spine. With no regions the overflow vanished, but the output
registers drifted away from their pins: every port's ready into its 128 D
multiplexers failed (-137.6 to -234.5 ps), copy outputs down to -165.4 ps,
grant into pop -165.5 ps; the crossbar paths passed. The kept placement
holds only each port's output register, its state, its clock gate and its
port-open register, with the combinational cells that feed only them (412 to
441 cells a port, found by walking back from the registers' inputs: a cell
joins when every load of its outputs is in the group), in a band 4 um tall
and 46.8 um wide, 6 um above the south row under the port's pins, and the
arbiters and pop registers at the spine centre. The input buffers, the skid
registers and the crossbar place freely, and the place stage dissolves the
regions before its repair and legalization, so that repair buffers may land
anywhere. Its worst paths at placement are each port's ready into the
output register's D multiplexers (-16.3 to -29.9 ps), the arbiters' last
winner (-10.6 ps) and scan inputs into slice 7 in func (-23.2 ps).

Clock tree and global-route stage on the kept placement
-------------------------------------------------------

``make top-groute THREADS=8`` at commit fcfe218 (floorplan to global route,
37 minutes: placement 11, clock tree 10, global-route stage 27):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS at SS (func)
     - Other figures
   * - placement (ideal clocks)
     - -29.9 ps, -15.5 ns
     - 41,250 cells, 7,339.9 um2; SLVT 4.0%
   * - clock tree
     - -116.2 ps, -100.5 ns
     - FF +2.4 ps; hold +9.1 ps SS, +5.1 ps FF; taps 1.8 ps SS and 1.6 ps
       FF; insertion at most 565.2 ps, skew across the hierarchy 85.3 ps
       SS and 70.5 ps FF; worst neighbor hold +57.0 ps SS, +6.5 ps FF
       (spine into slice 7)
   * - global-route stage
     - -129.6 ps, -95.4 ns
     - overflow 0 after the first route (1,190,100 um, against 1,548,703 um
       and 1,078 overflow before); FF setup +11.1 ps; hold +11.7 ps SS,
       +2.6 ps FF; 45,054 cells, 7,868.0 um2; 1,249 hold buffers, 0.9% of the
       cell area; SLVT 5.6%

Before repair the stage read -157.1 ps (-488.3 ps on the old placement).
The failing endpoints after it, grouped by start and end (diagnostic session
on its database, global-route parasitics, SS): the eight readies into all
1,024 output-register bits (-80.3 to -129.6 ps) and into the stage states
(down to -110.3 ps); the input buffers' count into their head gate enable
(-82.9 ps); grant into the skid registers (-47.5 ps); the reset register
into 38 entry-gate enables (-40.7 ps); grant into last winner (-31.8 ps) and
pop (-37.3 ps); the copy outputs pass except one valid per port (down to
-51.1 ps). The scan inputs into slice 7, -458.0 ps before, no longer fail.

Detailed route on the kept placement
------------------------------------

``make top-finish THREADS=8`` went on from that database. The detailed route
ran its 64 iterations in 1 hour 40 minutes (peak 18.9 GB) and ended routed,
with 36 violations left, all of one kind:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 10
     - 20
     - 40
     - 63
   * - Violations
     - 28,945
     - 8,200
     - 7,345
     - 671
     - 156
     - 109
     - 73
     - 69
     - 60
     - 36

The first route on the old placement read 57,683, 30,695 and 26,645 in its
first three iterations and 8,212 after seven. The 36 left are the router's
"Rect Only" rule on M5 at the vias of the H-tree's double-width nets: 30 on
``clock_centre_out`` at the branch points (x 118.8 and 223.8 um) and 6 on
``clk`` at its pin on the north edge. check_antennas found no violation.
Wire length 1,093,081 um, 647,308 vias.

With the extracted parasitics the routed database read -201.1 ps setup at SS
in func (TNS -145.4 ns), hold +8.4 ps at SS; at FF setup -31.6 ps and hold
-13.1 ps (TNS -0.27 ns); shift met setup at both corners with the same hold
miss at FF. The extraction moved the crossbar's grant paths into the skid and
output registers from -47.5 ps (global-route estimate) to -157.9 and
-201.1 ps (426 endpoints), the readies read -89.0 to -185.8 ps.

ECO stage on the routed top
---------------------------

``make top-finish THREADS=8`` then ran the top's ECO stage on the routed
database with its extracted parasitics (``flow/mre_top/eco.tcl``). Three
attempts:

- The first stopped in legalization (DPL-0033, 437 overlaps): the shared
  repair step locks every cell placed before the repair, and the cells that
  repair resized overlapped their neighbors at their new widths. The top's
  wrapper now releases every cell whose master changed.
- The second repaired to -118.4 ps setup at SS (TNS -63.3 ns; 2,117 resized,
  232 cloned, 743 pin swaps, 562 buffers from the slew repair at 320 ps) and
  put in 603 hold buffers, then released 1,461 resized cells to the
  legalizer. Its route kept the wires of the nets whose pins had not changed,
  and its first iteration read 72,841 violations: the moved cells' nets kept
  wires that ended where their pins had been. The wrapper now destroys the
  wires of the nets on every cell whose master or place changed (3,335 nets,
  besides the 3,260 whose pins changed).
- The third reached the same repair, and its route stopped once on a pin
  without access (DRT-1231, one skid register's scan input), as the stage
  allows, then read 41,687 and 37,672 violations at 30% and 40% of its first
  iteration. Moved cells now sit under wires of nets that were kept. It was
  stopped after 30 minutes, so the flow has no ECO database, fill or GDS of
  the top.

An ECO that moves cells in a routed top needs the full reroute of the
shared step (the first detailed route took 1 hour 40 minutes) or a repair
that keeps every cell in its place (threshold swaps, and buffers only where
rows are free); neither has been run.

Diagnostic sign-off run on the routed top
-----------------------------------------

Since the flow has no ECO database, the finish stage's script was run by hand
on a copy of the routed database (``routed.odb`` as the ECO's output, in a
build folder of its own: fill, netlist, extraction and GDS with the slice's
layout), and ``signoff run signoff/mre_top.toml -D build=FOLDER`` judged it.
This is not the flow's database and is no sign-off result: the timing is the
routed top's before its ECO. The run found, besides the misses already on
the pending list:

- the supply pins of 178 clock buffers on no net (grid), and so no current
  for them in the drop analysis. global_connect leaves out do-not-touch cells,
  and the clock tree is held from its build on. The top's finish stage now
  lifts the hold around global_connect; with it a second diagnostic finish
  passed the grid check, and the drop read 2.35% on VDD (14.8 mV, inside slice
  4) and 2.501% on VSS (15.8 mV, inside slice 1) against the top's 2.5% share;
- one crossing: u_apb_slave.prdata[11] (pclk) is the last flop of scan chain
  231, whose scan_out port the SDC times against clk, in func and shift;
- slack: -201.1 ps setup at SS in func (1,665 of 20,745 endpoints, TNS
  -110.8 ns), -58.9 ps at TT and -11.8 ps at FF; enq4_valid -71.4 ps at SS;
  hold -17.3 ps at SS, -16.3 ps at TT and -15.7 ps at FF on the enqueue
  readies into the stage states (26, 59 and 138 endpoints);
- slew over the 320 ps limit on 268 pins at SS, 53 at TT and 16 at FF (worst
  438 ps into an input buffer's head register), which the ECO's slew repair
  would have taken;
- clock slew at TT up to 127.6 ps against the 60 ps limit at 1,323 of 9,413
  register clock pins, worst on an input buffer's head register behind its
  clock gate; the skew at the port registers passed;
- DRC on 258 of the die's 1,288 windows (the deck's sample): 13 markers in
  rules that stock blocks do not break, all on the H-tree's double-width wires
  at branch points near (227, 149), (224, 139) and (172, 147) um: M4.W.3 (6)
  and M5.W.3 (1), a width that is an even multiple of the layer's minimum,
  and M5.AUX.3 (6), a bend in M5. The rule of double width cannot stand on M4
  and M5, where the tree's vias and jogs land; the routing check listed the
  same nets' 36 Rect Only violations (33 on M5, 3 on M7 at the clk pin);
- levels: the slice's sign-off report lists the top's RTL files among its
  inputs, and they changed after it (commit c829c9f), so the slice's full run
  must be repeated;
- structure, equivalence, RTL against netlist, gate-level simulation,
  placement, macros, power, LVS (traced, since the kit has no deck), corners,
  parasitics, SDC, constrained endpoints and exceptions passed.
