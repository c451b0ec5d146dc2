# Ubinas-MRE

Ubinas-MRE is the multicast replication engine of a 12.8 Tb/s switch, built in
ASAP7 at 1.125 GHz (889 ps). Each of the eight ingress pipes feeds one slice
(`mre_slice`, a hardened partition with four 256x34 list banks and two 64x64
recirculation macros), which walks each descriptor's copy list and emits one
128-bit copy per pass. The top (`mre_top`) carries the copies of all slices
through an 8x8 crossbar to the queue manager's eight enqueue ports, and holds
the APB slave, the reset logic and the clock tree.

![routed mre_slice](doc/images/mre_slice_routed.png)

The picture shows the routed slice: the six macros in pairs along its outer
edge, the pipeline in the band along the spine edge, and the M5 and M6 straps.
The placed top is in `doc/images/mre_top_placed.png`, and the routed top
(filled, before its ECO, from a diagnostic run of the finish script) in
`doc/images/mre_top_routed.png`. The pictures are written
by `scripts/layout_image.py` from the databases. Where the top's first
detailed route left its violations after two iterations is in
`doc/images/mre_top_route_markers.png`, written by `scripts/marker_map.py`
from the router's report.

## Status

The slice (`mre_slice`) is routed to GDS and passes its full sign-off run
(`SIGNOFF PASS`, both modes, SS and FF). The top (`mre_top`) is routed for
the first time: its global route ends without overflow, and its detailed
route ran its 64 iterations and left 36 violations, all the router's Rect
Only rule at M5 vias of the H-tree's double-width nets. Its timing misses
(-201.1 ps setup at SS after extraction, -13.1 ps hold at FF before the
ECO), and its ECO, fill and GDS through make are not finished, so the top has
no sign-off run of the flow's database. The design as a whole is **not
signed off** and RTL freeze is **not declared**. Slice figures come from
commit f38f57d (run record `runs/slice-route.rst`); top figures come from the
runs of commit fcfe218 and the later ECO commits (`runs/top-route.rst`,
`runs/top-enqueue-ready.rst`); the others from the runs named in the table.
CI (`.ci/run`, empty HOME, `CI_CORES=6`) passed all six steps on a clean
clone of commit 87e10ed in 24 minutes; the later commits change records,
the pending list and the README.

| Target (requirements) | Measured | Run |
|---|---|---|
| 9 G copies/s (8.0 copies per cycle) | 8.000 copies per cycle | testbench `+test=workload` |
| latency 12 cycles or less | 8 cycles | testbench `+test=workload` |
| crossbar under uniform random ports | 5.49 copies per cycle (head-of-line limit) | testbench `+test=uniform` |
| setup and hold, both modes, SS and FF, per slice | met: setup +5.6 ps at SS, hold +0.8 ps at SS and +3.2 ps at FF | slice sign-off, `runs/slice-route.rst` |
| setup and hold flat across both levels | not met: routed top with extracted parasitics -201.1 ps setup at SS in func (TNS -145.4 ns; crossbar grant into the skid and output registers, then the enqueue readies into the output registers at -89.0 to -185.8 ps), FF -31.6 ps setup and -13.1 ps hold, before its ECO; flat timing not run on routed levels | `runs/top-route.rst` |
| insertion 595 ps from clk to any flop | 565.2 ps at SS (top clock tree, slice registers by their Liberty) | `runs/top-route.rst` |
| skew 100 ps across the hierarchy | 85.3 ps at SS, 70.5 ps at FF (top clock tree) | `runs/top-route.rst` |
| eight H-tree taps within 15 ps | 1.8 ps at SS, 1.6 ps at FF (top clock tree) | `runs/top-route.rst` |
| hold buffers under 8% of cell area | slice 1.1% (routed), top 0.9% (global route, 1,249 buffers) | both records |
| SLVT 32% of cells or less | slice 3.8% (routed), top 5.6% (global route) | both records |
| static IR drop 3% (0.5% slice, 2.5% top) | slice 0.49% at sign-off; top not run | `runs/slice-route.rst` |
| slices at 54% utilization | 53.9% at sizing, 58.1% routed (101.1 x 90.7 um) | `runs/slice-route.rst` |
| channels between slices 12 um or less | 10 um | top floorplan |
| slice 19,000 cells, top 18,000 (estimates) | slice 18,155 at RECIRC_DEPTH 64; top 26,291 | first synthesis |

What is closed:

- the specification, interface, integration notes and design review table
  (`doc/`), and two Murphi models of the order and list-write rules
  (`make model`);
- the full RTL of both levels, with the kit macros behind wrappers and the
  project's own models of both macros;
- the self-checking testbench with its reference model: twelve runs pass,
  with 100% line and branch coverage at both levels, and the mutants of
  both levels' draws are caught above the bars (slice 28 of 30 and 20 of 20,
  top 28 of 30 and 19 of 20 on the RTL of c829c9f; the survivors change no
  output, `runs/testbench-mutants.rst`); coverage and mutants run in CI;
- the slice from RTL to GDS by `make views LEVEL=mre_slice`, with its designed
  clock tree, routing, ECO, fill and hand-off views (LEF, Liberty at SS, TT
  and FF written one corner a session, netlist, SPEF, GDS, SDC), and its full
  `signoff run`, which passes;
- the top's H-tree script with its tap-arrival and neighbor-hold reports
  (`make htree LEVEL=mre_top`), and the check that rejects a detuned tap;
- the cause of the top's vertical overflow over the slices: this OpenROAD
  build's global router gives a block-class master no capacity on any layer,
  M7 included. The top's route and ECO stages show the router the slice
  master as a core-class cell for each call (`flow/mre_top/routable_blocks.tcl`),
  and M7 over the slices keeps its tracks (`runs/top-route.rst`);
- the cause of the top's horizontal overflow and of its detailed router's
  markers: this placer keeps every cell outside a region's group out of the
  region, so the crossbar's logic piled up in the gaps between the spine's
  bands. Only the output registers and the arbiters are now guided, and the
  global route ends without overflow (`runs/top-route.rst`);
- the project's own checks, run by `make signoff` and each seen to reject its
  bad input by `make signoff-cases`: scan shift simulation through every chain,
  the four-state reset X check in Icarus, flat timing in sta, and the
  insertion, skew, tap, hold-buffer, SLVT, utilization and IR-sum targets. On
  the routed slice the scan shift (24 chains, 4,648 flops) and the X check
  pass.

What is open:

- the top's timing: with extracted parasitics the routed top reads -201.1 ps
  setup at SS in func, from the crossbar's grant into the skid and output
  registers (-157.9 to -201.1 ps, 426 endpoints, which the global-route
  estimate put at -47.5 ps) and the eight enqueue readies into their output
  registers (-89.0 to -185.8 ps), and -13.1 ps hold at FF. The ready's budget
  is worked out in `runs/top-enqueue-ready.rst`: its logic (an AND, the
  selects' tree to 137 loads and the multiplexer) and the 5% derates on the
  clock paths do not fit the 311 ps, and a FIFO stage with a read pointer,
  tried, moved the miss to the copy outputs. RTL freeze waits for these paths;
- the top's ECO: its repair reaches -118.4 ps setup and repairs hold with 603
  buffers, and its detailed route, which keeps the wires of untouched nets,
  was still running at the end of the session. Fill, GDS, views and a
  sign-off run of the flow's database follow it;
- the router's 36 Rect Only violations at M5 vias of the H-tree's
  double-width nets;
- findings of a diagnostic sign-off run on the routed top before its ECO
  (`runs/top-route.rst`): the held clock buffers' supply pins were on no net
  (the finish stage now connects them); the drop reads 2.501% on VSS against
  the top's 2.5% share (2.35% on VDD), so the sum with the slice's 0.49% is
  2.99% against 3%; scan chain 231 ends on a pclk register while the SDC times
  its scan_out against clk (a crossing); clock slew at TT reaches 127.6 ps
  against 60 ps on 1,323 register clock pins behind clock gates; DRC on the
  deck's sample of windows finds 13 markers on the H-tree's double-width
  wires (widths that are even multiples of the minimum on M4 and M5, and M5
  bends), and the slice's full sign-off run must be repeated, since its
  report lists top RTL files that changed after it;
- flat timing on both routed levels;
- the slice's utilization target: the outline is sized at 54% (53.9%), and
  the tree, repair and hold buffers bring the routed slice to 58.1%, which the
  project's utilization check (at most 4 points of growth) fails by 0.1 point;
- the top's cell count, which is above the requirements' estimate (the grant
  stage of the crossbar added about 2,200 flops);
- the locked limits give `cells = 38000` for the slice and `36000` for the top,
  twice the requirements' 19,000 and 18,000; the design is held to the
  requirements' figures.

The open items stand in `signoff/pending`.

## Tools

The project needs the machine's `signoff` command (its sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, KLayout with its Python module, the
OpenROAD flow scripts' ASAP7 platform (`$FLOW_HOME/platforms/asap7`) used where
it lies, and `jq`, which `.ci/run` installs where it is missing. `make model` needs the
Debian package `rumur`, and stops with a message when it is missing.

## Use

The test command, which CI runs on a clean checkout through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the
slice's flow through global placement with the floorplan and scan check (and
the check's own bad case), `signoff run --early` on the globally placed slice
and on the top's synthesized netlist, and prints `N passed, N failed`. A
run from a clean checkout of commit 87e10ed (`CI_CORES=6`, empty HOME)
passed all six steps in 24 minutes.

Other targets:

| Target | Does |
|---|---|
| `make place LEVEL=mre_slice` | synthesis, floorplan, power grid and placement of the slice under `build/mre_slice/` |
| `make top-place` | the slice's views, then the top through placement under `build/mre_top/` |
| `make views LEVEL=mre_slice` | the slice through clock tree, routing, ECO, fill and GDS, then its hand-off views under `build/mre_slice/views/` |
| `make top-cts`, `make htree LEVEL=mre_top` | the top's H-tree and clock tree, and its tap-arrival and neighbor-hold reports |
| `make signoff` | both levels to GDS, `signoff run` at both, then the project's own checks; `make signoff-cases` shows each check rejecting its bad input |
| `make check LEVEL=mre_slice` | floorplan and scan targets on the placed slice |
| `make model` | both Murphi models, and the copies that must fail |

Stages are keyed by the content of their inputs, so a stage is rebuilt only
when a script, the RTL or a setting changes.

## Layout

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the two macros |
| `tb/` | testbench and reference model |
| `model/` | Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | CI driver, floorplan check, layout picture, router-marker map, H-tree reports, scan shift, X check, flat timing and target checks |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `doc/` | specification, interface, integration notes, design review, models |
| `runs/` | run table and records |
| `tests/cases/` | test inputs written by the project |
