# Ubinas-MRE

Ubinas-MRE is the multicast replication engine of a 12.8 Tb/s switch, built in
ASAP7 at 1.125 GHz (889 ps). Each of the eight ingress pipes feeds one slice
(`mre_slice`, a hardened partition with four 256x34 list banks and two 64x64
recirculation macros), which walks each descriptor's copy list and emits one
128-bit copy per pass. The top (`mre_top`) carries the copies of all slices
through an 8x8 crossbar to the queue manager's eight enqueue ports, and holds
the APB slave, the reset logic and the clock tree.

![routed mre_slice](doc/images/mre_slice_routed.png)

The picture shows the routed slice of the plan's second revision (104.976 x
92.88 um): the six macros in pairs along its outer edge, the pipeline in the
band along the spine edge, and the M5 and M6 straps. The placed top of the
second revision (commit d8a18b0) is in `doc/images/mre_top_placed.png`: the
arbiters, grant copies, selects and port registers spread over the spine
centre, the input buffers along the spine's edges and the eight enqueue port
stages in the south margin; its detailed-route stage, before the ECO, is in
`doc/images/mre_top_routed.png`, with the copy buses to the port stages in
the south row's channels. The pictures are written by
`scripts/layout_image.py` from the databases (the routed one from a DEF
written from the route stage's database).

## Status

The design is **not signed off**. The plan's second revision, which answers
the second full pass's sign-off, is built through the top's detailed route,
which ends with 14 violations:

- the slice at its new outline (104.976 x 92.88 um, 54.4% routed) and with
  Liberty views that carry the sign-off derates on its inputs' checks passes
  its full sign-off run: `SIGNOFF PASS mre_slice: 28 passed` on commit
  d8a18b0 (first recorded in `runs/signoff.csv` on commit ca55bc2 and repeated
  on 60de20f with every figure unchanged, after a clean clone rebuilt the
  slice's database byte for byte);
- the top, with the enqueue port stage under the pins, the port registers at
  the spine centre, the reset register tree, 64 scan chains of its own, the
  H-tree's tap buffers and the port stages' clock branches, now placed at
  density 0.45 with two sites of padding a side (commit d8a18b0), which took
  the spine centre's worst 10 um bin from 22.1 to 15.8 pins per um2: its
  clock-tree stage meets setup at SS (+8.3 ps) with every enqueue path
  +8.3 ps or more; its global-route stage reads -6.8 ps at SS on three
  enqueue readies and -3.8 ps of hold at FF, with 233 overflow cells, 5 of
  them in the spine (`runs/top-closure.rst`);
- the detailed route of that stage no longer stalls in the spine centre: it
  ended after 2 h 48 min with 14 violations (M6 shorts of long scan and
  buffer nets against the slices' obstructions at the channels' edges), its
  last iteration alone taking 75 minutes on one thread. On the extracted
  layout the top misses setup by 85.3 ps at SS and hold by 30.9 ps at FF;
  ports 4 and 5 miss on both sides because the south clock branch of
  column 2 comes late on the extracted wire (`runs/top-closure.rst`). The
  ECO repaired it, but its route, which kept the wires of the nets that the
  repair left alone, stopped twice on a pin without access (DRT-1231, a new
  pin each round, 25 minutes in) and was ended; the ECO is back on the full
  reroute. No ECO, fill, GDS or sign-off run of the top of this revision
  exists yet.

The last sign-off of the top, on the second full pass before the revision,
was `SIGNOFF OPEN mre_top (not signed off): 24 passed; open: routing, drc,
slack, clocks, electrical` (`runs/top-full-pass.rst`). Every miss stands in
`signoff/pending` with its figure and the state of this revision.

Figures come from the runs named in the table. CI (`.ci/run`, empty HOME)
passed all six steps on a clean clone of commit c2f1cf6 (`CI_CORES=4`, 23
minutes, beside the top's detailed route); the commits after it change the
top's ECO stage, which CI does not run, and documents.

| Target (requirements) | Measured | Run |
|---|---|---|
| 9 G copies/s (8.0 copies per cycle) | 8.000 copies per cycle | testbench `+test=workload` (RTL 87aabe6) |
| latency 12 cycles or less | 9 cycles | testbench `+test=workload` |
| one port kept ready, fed by one slice | 1.000 copy per cycle | testbench `+test=backpressure` |
| crossbar under uniform random ports | 5.49 copies per cycle (head-of-line limit) | testbench `+test=uniform` |
| setup and hold, both modes, SS and FF, per slice | met: setup +0.8 ps at SS, hold +4.2 ps at SS and +4.5 ps at FF | slice sign-off, `runs/top-closure.rst` |
| setup and hold at the top, both modes, SS and FF | not met: clock-tree stage of d8a18b0 setup +8.3 ps at SS, hold -29.3 ps at FF on the enqueue readies; its global route -6.8 ps at SS on three readies, hold -3.8 ps at FF; not yet routed to the end. Second full pass at sign-off: -115.1 ps setup at SS | `runs/top-closure.rst`, `runs/top-full-pass.rst` |
| enqueue paths positive before routing (plan) | ready +9.7 ps, copies +8.3 ps at SS at the clock-tree stage of d8a18b0 | `make enqueue-paths LEVEL=mre_top`, `runs/top-closure.rst` |
| setup and hold flat across both levels | not run on the second revision; second full pass: -115.8 ps setup at SS, -10.3 ps hold at FF | `runs/top-full-pass.rst` |
| insertion 595 ps from clk to any flop | 580.2 ps at SS at the clock-tree stage of d8a18b0 (top with the slices' views, placement estimate), 531.0 ps on its global-route estimate; 542.1 ps flat on the second full pass | `runs/top-closure.rst`, `doc/analyses_top.rst` |
| skew 100 ps across the hierarchy | 65.7 ps at SS at the clock-tree stage of d8a18b0 (same estimate), 75.8 ps on its global-route estimate; 120.0 ps flat on the second full pass | `runs/top-closure.rst`, `doc/analyses_top.rst` |
| eight H-tree taps within 15 ps | 2.7 ps at SS, 1.9 ps at FF at the clock-tree stage of d8a18b0; 2.5 and 2.2 ps on its global-route estimate | `runs/top-closure.rst` |
| H-tree on M6 and M7 to each slice | tap buffer beside each slice clock pin and a 96 nm rule; on the second pass's database every H-tree guide lay on M6 and M7 at global route; not yet routed on the second revision | `runs/top-closure.rst` |
| hold buffers under 8% of cell area | slice 1.1%; top 0.9% at the clock-tree stage and 0.8% at the global-route stage of d8a18b0 | `runs/top-closure.rst` |
| SLVT 32% of cells or less | slice 3.8%; top 4.5% at the clock-tree stage and 4.8% at the global-route stage of d8a18b0 | `runs/top-closure.rst` |
| static IR drop 3% (0.5% slice, 2.5% top) | slice 0.485%; top 2.43% on the second full pass | slice sign-off, `runs/top-full-pass.rst` |
| slices at 54% utilization | 54.4% routed (104.976 x 92.88 um) | `runs/top-closure.rst` |
| channels between slices 12 um or less | 10 um | top floorplan |
| die 140,000 um2 or less (goal) | 469.9 x 293.76 um, 138,039 um2 | top floorplan |
| slice 19,000 cells, top 18,000 (estimates) | slice 18,149 at RECIRC_DEPTH 64; top 34,229 (the port stages and port registers, about 7,200 flops, replace the output stages) | synthesis |

What is closed:

- the specification, interface, integration notes and design review table
  (`doc/`), with rows R3-1 to R3-5 for the plan's second revision, and two
  Murphi models of the order and list-write rules (`make model`);
- the full RTL of both levels, with the kit macros behind wrappers and the
  project's own models of both macros;
- the self-checking testbench with its reference model: twelve runs pass on
  RTL 87aabe6, with 100% line and branch coverage at both levels, and the
  mutants of both levels' draws are caught above the bars (slice 28 of 30 and
  20 of 20, top 28 of 30 and 19 of 20; the survivors change no output,
  `runs/testbench-mutants.rst`); coverage and mutants run in CI;
- the slice from RTL to GDS by `make views LEVEL=mre_slice`, with its designed
  clock tree, routing, ECO, fill and views, and its full `signoff run`, which
  passes;
- the top of the second revision from RTL to its global-route stage, with
  every enqueue path positive at SS at its clock-tree stage (`make
  enqueue-paths LEVEL=mre_top`);
- analyses: the slice's cursor hazard compare against the list bank read
  (+0.8 ps at SS, `make cursor-compare`), its power at SS and IR maps per rail
  (`doc/analyses.rst`, `make ir-maps`), and on the top's global-route stages
  the partition budgets and the H-tree's neighbour paths
  (`doc/analyses_top.rst`, `make partition-budgets`, `make htree-neighbors`),
  with the port registers' arrival against the mean (`make port-registers`)
  and the placement's cell and pin density per 10 um bin (`make
  placement-bins`);
- the integration notes brought up to date (`doc/integration.rst`: pins by
  edge and layer, port budgets, clocks, reset sequence, APB rules, power,
  scan and the open items);
- the hand-off target `make handoff` (LEF, Liberty at SS, TT and FF, netlists
  with and without physical cells, SPEF, SDC and GDS of both levels, with a
  manifest), tried on the slice's final database and an older top;
- the project's own checks, run by `make signoff` and each seen to reject its
  bad input by `make signoff-cases`: scan shift simulation through every
  chain, the four-state reset X check, flat timing, the insertion, skew, tap,
  hold-buffer, SLVT, utilization and IR-sum targets, and the H-tree's layers;
  the top's scan stitch stops when the APB chain leaves pair 255, which the
  SDC times against pclk (`make stitch-cases LEVEL=mre_top`).

What is open:

- the top's detailed route: on the spread placement of d8a18b0 it ends with
  14 M6 shorts against the slices' obstructions after 2 h 48 min, 75 minutes
  of it in one region of the last iteration (`runs/top-closure.rst`); the
  ECO (which removes any doubled port buffer, aligns the port stages' clock
  leaves, `flow/mre_top/port_leaves.tcl`, and reroutes every net), fill,
  GDS and the top's sign-off run follow it;
- the routed top's timing: -85.3 ps at SS and hold -30.9 ps at FF on the
  extracted layout; the port stages of ports 4 and 5 are clocked late by the
  south branch of column 2, whose delay stage reads 127.8 ps on the extracted
  wire against 103.6 ps on the clock tree's estimate, which the ECO's leaf
  alignment cannot take back;
- the global routes' overflow at the slices' pins (145 cells along the south
  row's edges and 30 along the north row's at d8a18b0's global-route stage,
  in cells that straddle a slice edge and have no capacity);
- the readies' setup and hold window: at d8a18b0's global-route stage three
  readies miss setup by up to 6.8 ps at SS behind 51.5 ps of hold repair put
  in for FF, where hold misses by 3.8 ps;
- flat timing, skew across the hierarchy flat, the H-tree's layers and the
  clocks, electrical, routing and DRC checks on a routed top of this revision;
- the slices' own port budgets, which the top exceeds by up to 94.3 ps
  (intake) and 84.3 ps (copies) on the global-route estimate while its slack
  through the slices' Liberty stays positive (`doc/analyses_top.rst`);
- supply pins: from commit c095e6d the top's M9 straps are its VDD and VSS
  pins (the power-grid stage's database has both ports); the abstract and
  views that carry them come from the final database, not yet written for
  this revision (`doc/integration.rst` still describes the feed points only);
- the top's cell count, above the requirements' estimate of 18,000 and the
  plan's 31,000 (34,229 at synthesis);
- the analyses on the final routed top (enqueue breakdown, H-tree and
  budgets on extracted parasitics, latency at the pins by gate-level
  simulation, the top's power and IR maps), the hand-off views of the final
  databases, the release notes and release 1.0.

## RTL freeze

RTL freeze was declared at commit fba0ded. The top's RTL has changed since,
each change with its reason from the second full pass's reports or from a
placed run, named in its commit: the enqueue port stage, the port registers
at the spine centre, the credits to the arbiters and the reset register tree
(8277dd7); the ready's select kept apart by synthesis (a680d50); the copy's
valid loaded in the port stage (b776f7d); eight read pointer copies
(87aabe6). The slice's RTL is unchanged.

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
run from a clean clone of commit 06c3862 (`CI_CORES=4`, empty HOME) passed
all six steps in 33 minutes (slice function 770 s, top function 897 s).

Other targets:

| Target | Does |
|---|---|
| `make place LEVEL=mre_slice` | synthesis, floorplan, power grid and placement of the slice under `build/mre_slice/` |
| `make top-place` | the slice's views, then the top through placement under `build/mre_top/` |
| `make views LEVEL=mre_slice` | the slice through clock tree, routing, ECO, fill and GDS, then its hand-off views under `build/mre_slice/views/` |
| `make top-cts`, `make htree LEVEL=mre_top` | the top's H-tree and clock tree, and its tap-arrival and neighbor-hold reports |
| `make top-finish` | the top through global and detailed route, ECO, fill, netlist, SPEF and GDS under `build/mre_top/` |
| `make stitch-cases LEVEL=mre_top` | the top's scan stitch rejecting an APB chain on a pair that the SDC does not time against pclk |
| `make htree-layers` | the routing layers of the H-tree's nets on the routed top (part of `make signoff`) |
| `make enqueue-paths LEVEL=mre_top` | the worst ready and copy path of each enqueue port at a stage of the top (`ENQ_STAGE`, default `cts`) |
| `make port-registers LEVEL=mre_top` | the clock arrival of the registers on port paths against their clock's mean at SS and FF (`PORTREG_STAGE`, default `final`) |
| `make partition-budgets LEVEL=mre_top`, `make htree-neighbors LEVEL=mre_top` | the slices' port budgets against what the top gives them, and the H-tree's neighbour paths with their common path, hold and hold cells (`PB_DB`, `NEIGHBOR_DB` and their parasitics, default the final stage) |
| `make cursor-compare LEVEL=mre_slice`, `make ir-maps LEVEL=...` | the slice's hazard compare beside the list bank read at SS, and the static IR maps per rail of a level's last sign-off run |
| `make handoff` | the hand-off views of both levels and their manifest under `build/handoff/`, from the final databases |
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
