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
the south row's channels, and the same top after its ECO and fill in
`doc/images/mre_top_final.png`, with its static drop maps in
`doc/images/mre_top_ir_VDD.png` and `doc/images/mre_top_ir_VSS.png`; the
detailed-route stage of the second build (commit e686dfb) is in
`doc/images/mre_top_routed_e686dfb.png`. The pictures are written by
`scripts/layout_image.py` from the databases (the routed one from a DEF
written from the route stage's database).

## Status

The design is **not signed off**. The slice passes its full sign-off run;
the top of the plan's second revision has been taken to fill and GDS for
the first time and has a sign-off run of its own database, which is open.

- The slice (104.976 x 92.88 um, 54.4% routed, Liberty views with the
  sign-off derates on its inputs' checks) passes: `SIGNOFF PASS mre_slice:
  28 passed` on the files of d8a18b0 (first recorded in `runs/signoff.csv`
  on ca55bc2), and again on b04eecc, rebuilt from RTL on a new machine into
  an empty build folder (setup +0.8 ps, hold +4.2 ps at SS, as before).
- The latest top build (files of c094311, from an empty build folder)
  reproduced the clock-tree stage of 2100d58's target to the figure (+6.1 ps
  setup at SS, hold -19.8 ps at SS and -16.7 ps at FF). Its global-route
  stage repairs 30% below the slew limit (40% on the scan enable's tree) and
  ends with a fresh global route and five repair rounds in one session: the
  fresh route read -98.8 ps setup at SS and 261 pins over the limit on its
  estimate, and the five rounds -153.9, -125.9, -35.6, -35.7 and -35.7 ps
  with 198, 118, 26, 18 and 9 pins (the same rounds without the margin, on
  the port stage build's netlist: -54.7 ps and 36 pins); its judge sessions
  read -1.2 ps setup at SS and -10.3 ps hold at SS. The rounds leave 29 nets
  with guides inside a slice (2 after the fresh route), and the top's clock
  pins read up to 622.2 ps at SS on the stage's estimate (564.8 ps at the
  clock-tree stage). Its detailed route was started (56,927 violations
  after the first iteration, against 49,862 on 5f7e875's and 108,862 on
  the port stage build's) and stopped unfinished;
  the top has not been routed in detail since 5f7e875
  (`runs/top-closure.rst`, section "A build of c094311 on a new machine").
- The routed top of d8a18b0 went through the ECO of commit a62e06e, fill
  and GDS, and `signoff run` read it (`SIGNOFF FAIL mre_top: 21 passed;
  failed: rtl, ir, drc, lvs, clocks, record; open: routing, slack,
  electrical`, DRC and clocks only on stale pending rows, now removed, and
  rtl because the check's RTL reader cannot map the port stages' entry
  arrays, a `tool:` row): lock, size, design, structure, equiv,
  bench, coverage, grid, gatesim, macros, crossings, placement, parasitics,
  corners, power and mutants pass; LVS fails on one short (VDD to a scan
  net, one of the route's 8 M6 shorts at a slice's edge); electrical fails
  on 2,920 pins over 320 ps (the port stages' scan enables, which repair
  left alone as constants); slack misses setup by 165.3 ps at SS and hold
  by 5.2 ps at FF; IR misses on VSS (7.73%); clocks pass; DRC finds
  nothing on its sample of windows. The ECO's
  own repair caused the setup miss (its buffers timed without wire), and
  commit 631b18a rebuilds that repair (`runs/top-closure.rst`).
- Flat across both routed levels on that database: skew 82.5 ps (limit
  100), insertion 560.1 ps (limit 595), taps 7.6 ps apart, the H-tree's
  nets on M6 and M7, scan shift and the reset X check pass at both levels;
  flat setup misses by 176.4 ps at SS and hold by 2.3 ps at FF.
- A second build of the top, from commit e686dfb, routed with no
  violation; its ECO with the rebuilt repair (631b18a) closed hold in func
  but read -320.3 ps setup at SS behind its slew repair's buffers, which
  were timed with no wire, and left 1,604 pins over the slew limit. The
  scan enable's tree is now repaired at the global-route stage (5f7e875) and
  the ECO only resizes and mends hold.
- Builds of a1b9095 and 5f7e875 (`runs/top-closure.rst`): a1b9095 (the
  power grid halo that keeps the VSS rail's vias) routed with 6 M6 shorts
  of scan enable nets at two slice edges and read -37.4 ps setup at SS and
  -4.4 ps hold extracted; its ECO timed the ports against a stale
  reference register (fixed for later ECOs in 584a446). Partial sign-off
  runs of its final database: -48.5 ps setup at SS, -3.8 ps hold at FF in
  both modes and 1,306 pins over the slew limit (`--only
  parasitics,corners,slack,clocks,electrical,power,ir,lvs`, with
  parasitics, corners and power passing), then `--only ir,clocks,lvs`: IR
  read 0.667% on VSS and 0.651% on VDD, with the worst points at top clock
  buffers, in a build whose slices' own sign-off run is not on record and
  with no power figure, so the drop is not taken as met (see IR under what
  is open); clocks pass, LVS finds one short (the M6 shorts). 5f7e875
  (the enable's tree repaired at global route) routed with 11 M6 shorts at
  -45.6 ps setup at SS extracted; on it, the ECO of 969de3f reads -0.1 ps
  setup at SS and +1.5 ps hold at FF before its reroute, and -6.6 ps and
  -2.2 ps after it, with 13 M6 shorts kept from the route.
- The port stage change (dcb717b, built with f18870e's files) first
  reached global route at -68.8 ps setup at SS: the stage's incremental
  routes had laid long nets on detours through the south margin (462 pins
  over the slew limit on the estimate, 20 nets with guides inside a
  slice). The stage then ended with a fresh global route of every net and
  repair rounds in a session of their own, whose figures (-1.3 ps setup at
  SS, 44 pins over the slew limit) came from routes laid on an empty grid:
  in a session that has not routed, the router's incremental mode builds
  its grid with no usage, and read onto the grid that stage's guides
  overflow 107,806 gcell edges. Its detailed route stopped at 17,809
  violations after ten iterations (5f7e875's: 56). The rounds now run in
  the session of the fresh route (8bd4699).
- Threshold swaps after the ECO (78c077e): the top's fill step first
  balances the H-tree's taps, then mends the last setup and hold misses by
  swapping cells between the kit's thresholds, which share one layout, so
  no wire moves. On the ECO of 969de3f on routed 5f7e875, read as sign-off
  reads it: taps 23.7 ps apart before (the spine centre's east leg detours
  in the route) and 7.4 ps after, setup -6.6 to +3.5 ps at SS, hold -2.2 to
  +1.3 ps at FF, 50 cells swapped (a scratch run, not taken to sign-off).
- Flat timing of that ECO with its routed slice: setup -22.4 ps at SS on
  the enqueue readies, hold met at FF. The readies' budget counts from the
  mean clock arrival, and flat the slices' registers lay 16.4 ps later on
  average than the top's: the clock-tree stage balanced the spine to the
  middle of the slice Liberty's two clock tree paths (207.0 ps), where the
  slice's registers sit 225.7 ps after their tap on average. 2100d58
  balances the spine to that measured mean (`scripts/slice_insertion.tcl`,
  226.3 ps). Its build from the port stage build's placement reached
  global route at -1.6 ps setup at SS and +2.1 ps hold at FF, but the later
  target moves the whole top tree by about 24 ps, and its latest registers
  read 602.8 ps on the estimate, past the 595 ps insertion limit: the
  target needs a bound, or the spine tree less spread, before that build is
  routed.

Every miss stands in `signoff/pending` with its figure. Figures come from
the runs named in the table and in `runs/top-closure.rst`. CI (`.ci/run`,
empty HOME, `CI_CORES=4`) passed all six steps on a clean clone of commit
d4659a2 in 30 minutes, with the slice's own bench in the slice's function
step (and on 8f02fbb in 33 minutes); later commits change the README only.

| Target (requirements) | Measured | Run |
|---|---|---|
| 9 G copies/s (8.0 copies per cycle) | 8.000 copies per cycle | testbench `+test=workload` (RTL 87aabe6) |
| latency 12 cycles or less | 9 cycles | testbench `+test=workload` |
| one port kept ready, fed by one slice | 1.000 copy per cycle | testbench `+test=backpressure` |
| crossbar under random ports (reported) | 5.49 copies per cycle (bench check of `signoff run --only design,bench` on dcb717b; 5.4867 again in the bench checks of CI on 8f02fbb and d4659a2) on the uniform run's traffic: three fixed lists a slice (a two-node list, its second node as a one-node list and one other one-node list), whose nodes' ports are drawn at random once, when the lists are loaded, each descriptor naming one of the three at random, so a slice's copies go to at most three ports. With each copy's port uniform and independent, head-of-line blocking limits an 8x8 crossbar to about 0.618 x 8 = 4.95 copies per cycle (not measured here) | testbench `+test=uniform` |
| setup and hold, both modes, SS and FF, per slice | met: setup +0.8 ps at SS, hold +4.2 ps at SS and +4.5 ps at FF | slice sign-off, `runs/top-closure.rst` |
| setup and hold at the top, both modes, SS and FF | not met: sign-off of the ECO of a62e06e on the routed top of d8a18b0, setup -165.3 ps at SS (readies of ports 1, 4 and 5 behind the ECO's hold cells), -136.5 ps in shift, hold -5.2 ps at FF; routed top of e686dfb before its ECO, extracted: -40.5 ps setup at SS, hold -10.8 ps at FF | `runs/top-closure.rst` |
| enqueue paths positive before routing (plan) | ready +9.9 ps, copies +13.6 ps at SS at the clock-tree stage of e686dfb | `make enqueue-paths LEVEL=mre_top`, `runs/top-closure.rst` |
| setup and hold flat across both levels | not met on the ECO of a62e06e on d8a18b0: -176.4 ps setup at SS (func), -136.5 ps (shift), hold -2.3 ps at FF; on the ECO of 969de3f on routed 5f7e875: -22.4 ps (func), -4.9 ps (shift), hold met at FF | `make signoff-checks`; `scripts/flat_timing.tcl` by hand; `runs/top-closure.rst` |
| insertion 595 ps from clk to any flop | 560.1 ps flat at SS on the ECO of a62e06e on d8a18b0; 534.3 ps at the clock-tree stage of e686dfb (slices' views, calibrated estimate) | `make signoff-checks`, `runs/top-closure.rst` |
| skew 100 ps across the hierarchy | 82.5 ps flat at SS on the ECO of a62e06e on d8a18b0 (120.0 ps on the second full pass); 61.6 ps at the clock-tree stage of e686dfb | `make signoff-checks`, `runs/top-closure.rst` |
| eight H-tree taps within 15 ps | 7.6 ps flat at SS on the ECO of a62e06e on d8a18b0; 23.7 ps on the ECO of 969de3f on routed 5f7e875, 7.4 ps after the fill step's threshold swaps (78c077e, scratch); 2.4 ps at SS and 1.6 ps at FF at the clock-tree stage of e686dfb | `make signoff-checks`, `runs/top-closure.rst` |
| H-tree on M6 and M7 to each slice | every piece of the 17 H-tree nets longer than 2 um on M6 or M7, each tap net within 4 um, on the ECO of a62e06e on d8a18b0 | `make htree-layers` |
| hold buffers under 8% of cell area | 1.05% over both levels on the ECO of a62e06e on d8a18b0 (slice 1.1%); in the routed top of d8a18b0, 77.5 um2 in the spine, 1.45% of the crossbar's 5,342.9 um2 there | `make signoff-checks`, `make hold-area LEVEL=mre_top` |
| SLVT 32% of cells or less | 3.74% over both levels on the ECO of a62e06e on d8a18b0 | `make signoff-checks` |
| static IR drop 3% (0.5% slice, 2.5% top) | not met: the last full sign-off run of a top, on the ECO of a62e06e on d8a18b0, read VDD 2.304% and VSS 7.73% at the top, 8.21% with the slice's 0.485% (a VSS rail beside the slices' 2 um grid halo without its vias; the halo is 1.8 um from a1b9095); a partial run (`--only ir,clocks,lvs`) of a1b9095's final top read 0.651% on VDD and 0.667% on VSS with no slice sign-off run on record in its build and no power figure, not taken as met | slice sign-off, `signoff run`, `scripts/targets.py ir_drop`, `runs/top-closure.rst` |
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
- a bench of the slice alone (`tb/mre_slice_tb.sv`, an extra bench of the
  slice's configuration, two runs) that checks the control port, the idle
  outputs and the register map at the slice's own ports across five core
  resets, and fails on a list-read flag reset to 1, which no output of the
  top shows; the sign-off command's gatesim check and its release bars use
  the top's bench alone, so it counts only in the slice's coverage and
  mutants checks (`runs/testbench-mutants.rst`, "Slice control port");
- the slice from RTL to GDS by `make views LEVEL=mre_slice`, with its designed
  clock tree, routing, ECO, fill and views, and its full `signoff run`, which
  passes;
- the top of the second revision from RTL to fill and GDS (the routed top
  of d8a18b0 through the ECO of a62e06e) with a full `signoff run` of its
  own database, and a second build (e686dfb) whose detailed route ends with
  no violation; every enqueue path is positive at SS at its clock-tree stage
  (`make enqueue-paths LEVEL=mre_top`);
- the top's wire estimates calibrated on its extraction
  (`flow/mre_top/wire_rc.tcl`), and the ECO's balance of the spine branches
  by threshold swaps on the extracted clock
  (`flow/mre_top/clock_balance.tcl`, every branch within 6 ps of its
  target on both routed tops);
- analyses: the slice's cursor hazard compare against the list bank read
  (+0.8 ps at SS, `make cursor-compare`), its power at SS and IR maps per rail
  (`doc/analyses.rst`, `make ir-maps`), and on the top's global-route stages
  the partition budgets and the H-tree's neighbour paths
  (`doc/analyses_top.rst`, `make partition-budgets`, `make htree-neighbors`),
  with the port registers' arrival against the mean (`make port-registers`,
  which now runs on the top with its supply pins), the placement's cell and
  pin density per 10 um bin (`make placement-bins`) and the hold buffers by
  region against the crossbar (`make hold-area LEVEL=mre_top`);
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

- the top's timing: on the routed top of 5f7e875 (-45.6 ps setup at SS,
  -5.7 ps hold at FF, extracted) the ECO's repair and shift steps of
  969de3f reach -0.1 ps setup at SS and +1.5 ps hold at FF, timed as
  sign-off reads the constraints: port 7's read pointer copies get their
  hold cell in front of their own gate's input on the hold path, where the
  ready's longest path does not pass; after that ECO's reroute the same
  read gives -6.6 ps setup at SS (port 1's entries, port 5's read pointer
  copies) and -2.2 ps hold at FF (slice 7's descriptor inputs), which the
  fill step's threshold swaps of 78c077e take to +3.5 ps and +1.3 ps in a
  scratch run; no top with them has reached sign-off;
- the port stage build's detailed route, which stopped after ten
  iterations at 17,809 violations: its global-route stage's repair rounds
  ran in a session of their own, where the router's grid held none of the
  database's guides, so the repaired nets were routed as on an empty die
  (read onto the grid, its guides overflow 107,806 gcell edges; 5f7e875's
  580). 8bd4699 runs the rounds in the session of the fresh route and stops
  the stage on an empty grid; the build of c094311 has such a stage and is
  yet to be routed in detail (`runs/top-closure.rst`);
- the clock-tree target of 2100d58, which balances the flat mean; its
  latest registers read 602.8 ps at the global-route estimate (limit 595 ps)
  on the port stage build and 622.2 ps on the build of c094311, whose round-1
  worst path launches at the spine centre 146 ps after its capture in the
  south margin (34 ps of the lateness on the H-tree's centre net, whose
  non-default rule the global router dropped to reduce congestion,
  GRT-0273, and whose guides detour by about 210 um), before the ECO's
  branch balance, which speeds late branches on the
  extracted clock; on 5f7e875 the global-route estimate and the extraction
  differ by -23 to +16 ps per branch, so the bound is read on the first
  extracted top of that target;
- electrical: the routed top of 5f7e875 reads 698 pins over 320 ps at SS
  (513 in the scan enable's tree and 185 on long functional nets, mostly
  routed on M2 and M3 around the congestion); the incremental global
  routes after each repair lay such detours, and the global-route stage
  now ends with a fresh global route of every net and rounds of repair in
  its session (on 2100d58's global-route database: 320 pins over the limit
  on the estimate after the fresh route, 35 after two rounds; with repair
  30% below the limit, c094311's build: 261 after the fresh route, 9 after
  five rounds, not yet extracted); the
  figures of the rounds in a session of their own (44 pins on f18870e's
  build) were read on routes laid on an empty grid; resizing the 319
  drivers of the 698 pins on the routed top of 5f7e875, with no new cell,
  leaves 553 (scratch session), so the enable's tree and the long nets need
  buffers before routing;
- routing and LVS: every route since e686dfb ends with a few M6 shorts of
  long nets 1.5 to 3.5 um inside a slice's west or east edge, where the
  global route turns an M7 wire over the slice onto M6 through gcells that
  have no capacity; the ECO keeps the guides of untouched nets, so the same
  shorts outlive its reroute (LVS: one short, VSS to two such nets, on the
  final top of a1b9095). The guides come from the global-route stage's
  incremental routes (20 such nets on f18870e's stage, one after its first
  route); with the fresh final route, one is left on that build, but the
  repair rounds that follow it in the same session add them again (29 on
  c094311's build, 24 on a scratch run on f18870e's netlist);
- the rtl check on a final database of the port stage RTL (dcb717b): run
  with the global-route database of 2100d58's clock target standing in
  for the final one (`signoff run --only rtl`), it proves all 1,074
  outputs, the next states, clocks and resets of all 14,205 registers and
  all 1,752 macro inputs equal to the RTL (scan_enable at 0), so the
  pending row of the check's RTL reader is removed; the final database is
  yet to be read;
- IR: the last full sign-off run of a top (the ECO of a62e06e on d8a18b0)
  read VDD 2.304% and VSS 7.73% against the top's 2.5%, 8.21% with the
  slice against 3%; the partial run of a1b9095's final top (0.651% and
  0.667%, worst points at top clock buffers, none inside a slice) had no
  slice sign-off run on record in its build and gave no power figure, so
  the pending rows `mre_top:ir` and `ir_drop` stand until a full
  `signoff run` of a top, with the slices' own sign-off runs present,
  reads the drop with its power;
- the record check, which compares with the second full pass's figures
  until a passing run of the revision is recorded;
- flat timing (setup at SS, hold at FF) on a closed top; on the ECO of
  969de3f on routed 5f7e875 the enqueue readies miss by 22.4 ps flat, from
  the spine's target (fixed in 2100d58, not yet routed), and the APB write
  word into slice 6 by 4.9 ps in shift;
- the slices' own port budgets, which the top exceeds by up to 94.3 ps
  (intake) and 84.3 ps (copies) on the global-route estimate while its slack
  through the slices' Liberty stays positive (`doc/analyses_top.rst`);
- supply pins: from commit c095e6d the top's M9 straps are its VDD and VSS
  pins; the abstract and views that carry them come from the final
  database, not yet written for this revision (`doc/integration.rst` still
  describes the feed points only);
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
(87aabe6); the port stage entries as registers of their own blocks, with
the same function, because the sign-off rtl check's reader leaves the entry
array as an unmapped memory (dcb717b). The slice's RTL is unchanged.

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
run from a clean clone of commit 26bbd01 (`CI_CORES=4`, empty HOME) passed
all six steps in 38 minutes, beside the top's runs.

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
| `make hold-area LEVEL=mre_top` | the top's hold buffers in the spine, the south margin and elsewhere, against the crossbar's cell area, and their share over both levels with the slice's final database (`HOLD_STAGE`, default `final`) |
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
| `tb/` | testbenches of the top and of the slice alone, and the reference model |
| `model/` | Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | CI driver, floorplan check, layout picture, router-marker map, H-tree reports, scan shift, X check, flat timing and target checks |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `doc/` | specification, interface, integration notes, design review, models |
| `runs/` | run table and records |
| `tests/cases/` | test inputs written by the project |
