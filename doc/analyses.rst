Ubinas-MRE analyses
===================

Each slice checks a posted list write against the cursor of every started
walk in the same cycle in which a list bank is read, and both levels draw
their supply through grids whose static drop is shared between them. This
document gives what the routed databases show for the slice. The rules
behind both analyses are in Ubinas-MRE specification (List writes and the
cursor hazard, Routing and power, Sizes and margins).

Cursor hazard compare
---------------------

A list write waits in the pending write register of mre_hazard_tracker. In
the cycle in which its control slot drives the banks from the A register, the
pending node (pending_node, ten bits) is compared with the cursors of the 64
valid queue entries, the A register's cursor, the next-node field of the
node register and the next-node field coming out of each of the four list
banks. A match clears write_commit, which is the write enable of the
addressed bank (we_in) and the enable of the addressed word's clock gate in
the last flags (u_admission.g_flag_word[*].u_flag_gate), and it also loads
the pending write's own state (pending, clear, wait_count). Synthesis merges
the equalities into one AND tree, so the next-node field of a bank enters the
same reduction as a registered cursor.

The figures below are setup at SS in func mode, with the 5% derates on cells
and wires, 10% on the two macro types, which have typical views only, and
25 ps of uncertainty. They were read by ``make cursor-compare``
(``scripts/cursor_compare.tcl``) on the slice's final database and its
extracted parasitics as they stood in the build at commit 5a26fa9, built from
the slice files of commit b5bc36d. That database is the one that the slice's
sign-off run of commit ca55bc2 judged. The report is
``build/mre_slice/reports/cursor_compare_SS.rpt``.

.. list-table::
   :header-rows: 1

   * - Path class
     - Start
     - End
     - Slack at SS
   * - compare, registered cursors
     - u_hazard.pending_node[1]
     - enable of word 9's clock gate (u_icg_clone144)
     - +0.8 ps
   * - compare, bank next-node
     - list bank 2
     - the same enable
     - +5.8 ps
   * - compare into the banks' write enables
     - u_hazard.pending_node[1]
     - we_in of list bank 3
     - +44.4 ps
   * - compare into the pending write's state
     - u_hazard.pending_node[1]
     - u_hazard.wait_count[1]
     - +42.3 ps
   * - list bank read into stage N
     - list bank 1
     - u_walker.n_parity_ok
     - +78.1 ps

Both the compare and the bank read meet at SS. The compare is the slice's
worst setup path, and the sign-off run reports the same path as its worst
(+0.8 ps at SS in func). The worst compare path runs as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Arrival
   * - clock at the pending node register
     - clock_root, two branch buffers, clock_leaf_33
     - 240.7 ps
   * - register output (QN)
     - SDFHx1
     - 336.6 ps
   * - pending node spread to the comparators
     - three buffers, the middle one with fanout 30
     - 469.5 ps
   * - equality with queue entry 56's cursor
     - AO222, two OR4
     - 637.5 ps
   * - reduction over all cursors, giving the match
     - buffer, AND5, AND4, two AND5, NAND3
     - 821.3 ps
   * - write commit with the word's address bits
     - NOR2, three buffers, AND3
     - 956.6 ps
   * - enable of the clock gate
     - ICGx2 (ENA)
     - 962.8 ps

The data must arrive by 963.6 ps. The last flags' clock gates hang on the
second level of the tree (clock_branch1_4), so the gate's clock arrives
147.1 ps after the edge, while the pending node register is clocked at a leaf
240.7 ps after it. The enable's setup is 55.8 ps, where a flop's is about
24 ps. Against a flop clocked at a leaf, the gate costs about 94 ps of clock
and 32 ps of setup, and this sets the margin of the compare. The report shows
the end of the path and its required time as follows.

::

         4   13.3   37.0   39.4  956.6 v _28040_/Y (AND3x4_ASAP7_75t_SL)
                    40.4    6.2  962.8 v u_admission.g_flag_word[9].u_flag_gate.u_icg_clone144/ENA (ICGx2_ASAP7_75t_R)
        13   22.7   29.0   48.1 1035.2 ^ clock_branch1_4/Y (BUFx24_ASAP7_75t_R)
                    29.1    0.9 1036.1 ^ u_admission.g_flag_word[9].u_flag_gate.u_icg_clone144/CLK (ICGx2_ASAP7_75t_R)
                          -55.8  963.6   library setup time
                                   0.8   slack (MET)

The bank's next-node compare, which must finish beside the bank read, meets
by 5.8 ps. Bank 2 is clocked at 241.8 ps, and its next-node field leaves at
481.6 ps, after 239.8 ps of clock-to-output with the macro derate.

::

         2    1.8    7.6  239.8  481.6 ^ u_walker.g_bank[2].u_bank.u_ram/rd_out[0] (fakeram7_256x34)

After its XNOR the field passes eight gates of the reduction (AO221, OR4,
OR5, four AND5 and the NAND3) to the match at 816.3 ps, and reaches the same
gate enable at 957.8 ps. The routed path takes 476 ps from the bank's output
to the enable, where the estimate in Ubinas-MRE specification (Sizes and
margins, Hazard compare) allowed about 120 ps of logic and wire.

The read that runs beside it has more room. Bank 1's node leaves at 496.0 ps,
passes the bank select (AO222, AO21) and the parity tree (six XOR and XNOR
levels) and reaches n_parity_ok at 964.9 ps against 1043.0 ps required, a
slack of 78.1 ps. The node register's data bits meet by 389.7 ps or more.

The compare over the registered cursors uses no macro timing. The next-node
and bank read figures start from the typical-only model of fakeram7_256x34
and are estimates.

Power and IR
------------

Power and static drop are those of the slice's sign-off run of commit
ca55bc2 (SIGNOFF PASS, 27 checks). Its power check runs the testbench's
workload on the final netlist for 13,973.7 ns at the 889 ps period, with
activity on every pin, and computes power at SS, the corner that the slice's
limits set, with the extracted parasitics of that corner. It adds the
specification's 2.0 mW for each fakeram7_256x34 and 1.5 mW for each
fakeregfile_64x64 to the power that the kit's Liberty gives the macros. The
sign-off configuration fixes the corner, so no TT figure is given here.

.. list-table::
   :header-rows: 1

   * - Group at SS
     - Cells
     - Macros
     - Total
   * - internal
     - 2.61 mW
     - 24.24 mW
     - 26.85 mW
   * - switching
     - 1.89 mW
     - 0.005 mW
     - 1.89 mW
   * - leakage
     - 0.13 mW
     - 0.77 mW
     - 0.90 mW
   * - specification's macro power
     -
     - 11.00 mW
     - 11.00 mW
   * - total
     - 4.63 mW
     - 36.01 mW
     - 40.64 mW

.. list-table::
   :header-rows: 1

   * - Group at SS
     - Power
   * - clock network
     - 1.57 mW
   * - registers
     - 1.65 mW
   * - logic
     - 1.41 mW
   * - memories
     - 36.01 mW
   * - total
     - 40.64 mW

The memories take 89% of the slice's power. Their figure rests on the kit's
typical-only macro views and the specification's assumed macro power, so it
is an estimate, and the activity comes from a simulation without cell delays,
so glitch power is left out. The power check run again alone at SS, into a
folder of its own (``signoff run signoff/mre_slice.toml --only power``), gave
the same 40.643 mW in every group.

The ir check feeds each rail at the slice's 34 M6 strap pins of that rail,
where the top's M7 straps land, and applies the workload's power at the
0.63 V supply of SS. Drops are given in percent of 0.63 V, as the check counts
them. The slice's share of the 3% per rail is 0.5%.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share
     - Where
   * - VDD
     - 2.84 mV (0.450%)
     - 0.5% (3.15 mV)
     - the node of the 64x64 macro u_queue.u_ram.u_low, at (97.3, 78.2) um
   * - VSS
     - 3.06 mV (0.485%)
     - 0.5% (3.15 mV)
     - clock_leaf_56 and the fill beside it, at (91.4, 90.2) um on the outer
       edge between the two 64x64 macros

Both rails meet the share, VSS by 0.09 mV. The average drop is 0.05 mV on
each rail. The pictures below are written by ``make ir-maps``
(``scripts/ir_map.py``) from the run's voltage files. Each bin of 0.7 um shows
the worst drop of the cells in it. Each macro is one node of the analysis,
and its outline is filled with that node's drop. The worst node is ringed,
and the M6 strap pins are marked at the slice's west and east edges.

.. image:: images/mre_slice_ir_VDD.png
   :width: 700

.. image:: images/mre_slice_ir_VSS.png
   :width: 700
