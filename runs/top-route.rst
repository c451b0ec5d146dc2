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
