Top: the enqueue ready path
===========================

The enqueue ready of each port keeps 311 ps inside the block (889 ps less the
578 ps input delay). After placement with ideal clocks the worst path ran from
enq0_ready into the state register of port 0's output stage (-30.8 ps at
294e888). With the routed slice's views the placed top read -22.4 ps there and
-5.9 ps into the output register's clock gate.

The path, placed, SS::

    586.7 v enq0_ready (in)
    606.9 v input21583/Y (BUFx12f_ASAP7_75t_SL)
    637.3 v rebuffer37978/Y (BUFx12f_ASAP7_75t_SL)     23.9 fF, the crossing of the south row
    715.8 v _36425_/Y (AND2x4_ASAP7_75t_SL)            ready and the port gate
    742.7 v _36428_/Y (OR3x1_ASAP7_75t_SL)
    777.9 v _36429_/Y (OA21x2_ASAP7_75t_SL)
    821.4 v _36434_/Y (OA22x2_ASAP7_75t_SL)
    834.9 ^ _36435_/Y (NOR2x1_ASAP7_75t_SL)
    835.1 ^ g_port[0].u_stage.state[0]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_R)   setup 59.7 ps

The output stages sit in the south band of the spine, so the ready crosses the
110 um of the south row and its margin before any logic (about 80 ps with the
placement estimate). Synthesis does not know that ready is late and put five
levels between it and the state register, and the register's slow input slew
(79 ps from a NOR2x1) costs a 60 ps setup.

The clock tree makes it worse (``runs/top-clock-tree.rst``). Ready also reaches
the enable of the output register's clock gate (load_output), and a gate's
clock leads its registers by one gate delay, about 75 ps at SS. With the gate's
setup of 53 to 79 ps, about 130 ps are left for the pin buffer, the crossing and
the logic, and the gate enable missed by 173.8 ps after the tree.

Moving the output register, the state register and the port gate into the south
margin under the pins (an INCLUSIVE region for each port) was tried in the top's
floorplan: the select from the grant register and the skid registers then
crossed the row instead, global placement read -1,420 ps, and detailed placement
failed on the crowded margin (DPL-0036). That change was taken back.

The remedy lies in the RTL of mre_output_stage, which this record proposes and
does not make:

- gate the output register on an enable that the ready does not reach
  (arrival or a held skid entry, or reset), and pick its input between its own
  word and next_data by a 2:1 multiplexer on load_output, so that ready drives
  multiplexer selects and D pins, never a gate enable;
- keep the state register's two candidates (state_leave and state_stay) whole,
  with the reset folded into both, so that leave only selects at the D pins;
- register the product of the stage's valid bit and the port gate, so that
  ready meets a single AND2 after its pin.

Estimated at SS: pin buffer 20 ps, crossing 40 to 70 ps, AND2 15 ps, select
buffering for 137 loads 40 ps and the multiplexer 25 ps, 140 to 170 ps in all
against about 245 ps after setup and uncertainty.

The copy outputs share the problem: the output register (SDFHx1) drives the
110 um to its pins, and 611 of the 1,024 copy bits missed by up to 135 ps after
the tree. The top's repair may now size these scan flops up (SDFHx2 to SDFHx4),
which halved the top's TNS at SS. Not run: the RTL change, and any timing with it.

Second round
------------

The output stage now takes the ready only at the D multiplexers of its output
register and at its state selects (commit c829c9f), as proposed above. The
clock tree's figures are in ``runs/top-route.rst``: the copy outputs improved
from -135.3 to -70.6 ps at SS, but the ready misses at every copy bit, by up to
158.5 ps with placement parasitics and 149.9 ps with global-route parasitics
before repair. Of the 311 ps, the path spends about 40 ps in the pin buffers,
20 ps on the crossing (M7), 80 ps in the two gates that form leave and the
stay load, 125 ps in the selects' buffer tree to 137 loads and 25 ps in the
multiplexer, and the output register's clock comes about 60 ps ahead of the
clock's mean arrival, against which the port's delay counts.

What the next round can take from these figures, not run:

- a later clock for the output register, by a delay in front of its gate:
  each picosecond moves from the copy outputs to the ready path, so it serves
  only once the copy outputs have margin;
- a shorter selects' tree, by placing each port's 128 output flops and their
  multiplexers in a tighter box than the 46.8 x 10 um region of the port;
- the sum of leave and the stay load in one gate, so that ready meets a
  single AND-OR before the tree.

Third round: the budget, worked from the clock tree's path
----------------------------------------------------------

Arithmetic on the worst ready path of the clock-tree stage (commit c829c9f,
placement parasitics, SS; quoted in ``runs/top-route.rst``); nothing was
changed or run for it.

- The input delay counts from the reference register that ``at_mean_arrival``
  names, whose clock the launch side takes at the late derate (545.5 ps),
  while the output register's clock is taken at the early derate (455.5 ps).
  The timer removes no reconvergence pessimism between the two (0.0 ps in the
  report), since the reference is not a clock path that the capture shares.
  Without derates the two arrivals are about 519.5 and 479.5 ps: 40 ps of the
  90 ps are the output register's clock standing ahead of the mean, and about
  50 ps are the 5% derates on some 500 ps of tree, which every port path pays.
- Of the 311 ps, the uncertainty (25 ps), those derates (about 50 ps) and the
  register's setup (28.5 ps) leave about 207 ps for the data path when the
  output register is clocked at the mean. The path took 317 ps: 43 ps of pin
  buffers, 98 ps in the first gate with the crossing (20.5 ps of M7 wire at
  global route), 38 ps for leave and the stay load, 115 ps in the selects'
  tree to 137 loads and 23 ps in the multiplexer.
- The copy outputs run the other way through the same registers and lose the
  same derates: 286 ps after uncertainty, against 355 ps taken by the worst
  one (a 112 ps clock-to-output of the scan flop, an inverter and two BUFx2
  port buffers, 44 ps of wire).

So the interface closes only if the ready's fanout falls from 137 loads to a
few tens (a tree of one level, not four), while the copy outputs gain drive
(stronger output flops and port buffers) rather than clock lead, and the
output registers' clocks move to the mean. Sign-off's clock check also holds
the registers on port paths within 5% of the period of the mean arrival. The
crossbar paths (grant and heads into the stage) miss by up to 155.7 ps after
the global-route repair (``runs/top-route.rst``) and compete for the same
south band. These are proposals for the next RTL and floorplan round; none of
them has been built or timed.

Fourth round: the placement without fences, and a read pointer (tried)
----------------------------------------------------------------------

With the spine's regions reduced to the output registers and the arbiters
(commit fcfe218, ``runs/top-route.rst``), the top's global-route stage read
-129.6 ps at SS in func, and every failing path but a few came from the eight
enqueue readies into their output registers' D multiplexers (-80.3 to
-129.6 ps), while the copy outputs passed (+10.6 ps at port 5). The worst
ready path at port 5, with global-route parasitics::

    1071.8  enq5_ready (in), after the 578 ps input delay from the reference
    1093.5  BUFx12f port buffer
    1150.8  AO21x2 after 18.2 ps of wire (the leave and the stay load)
    1184.5  AOI21x1
    1274.4  three buffers to the selects (BUFx24, BUFx6f, BUFx24)
    1330.0  AO21x1 at data[124]/D        required 1246.6

The output register's clock arrives at 407.9 ps at the early derate, the
reference's at 484.6 ps at the late derate. A copy-output path of the same
port launches from the same registers: clock-to-output 97.6 ps, a BUFx2
after the flop, an inverter and two BUFx2 port buffers in series (the second
from the clock-tree stage's buffer_ports for scan_enable, which buffers every
port again), 760.0 ps against 770.6 ps required.

RTL alone cannot shorten the ready's logic. Writing the D multiplexers with
the ready as the select of two candidates prepared from registers gave the
same netlist shape after synthesis (AO21 and AOI21 ahead of the selects),
since abc maps for depth with every input arriving at once.

A stage built as a three-entry FIFO (entries written at a write pointer by
the arrival, a one-hot read pointer selecting the entry on the pins, and a
registered copy of the arbiter's grant-any bit so that the occupancy update
depends on registers and the ready alone) passed the function check
(``signoff run signoff/mre_top.toml --only design,bench,coverage``: bench 16
of 16, coverage pass; the mutants step was not run to its end). The ready
then reached 12 flops through four gates (170 ps in the synthesized netlist
without wires). Placed with the occupancy and pointer registers, or these and
the entries, in the band under the pins, it read -127.0 and -69.3 ps at SS
against -29.9 ps for the present stage: the read pointer drives 128 AO222
cells through a three-buffer tree, so every copy output now fails (down to
-69.3 ps) and the ready still misses by up to 65.9 ps through 114 ps of wire
estimate from the pin buffer. It was not kept.

What remains for the ready and the copy outputs on the present stage: the
second port buffer (the clock-tree stage's buffer_ports), the buffer between
each output flop and its inverter, a single-level tree on the selects, and
the output registers' clock at the mean arrival. None has been built yet.

The clock-tree stage's buffer_ports for scan_enable also put a second buffer
on each of the other ports, 1,346 of them in series with the placement's
port buffers. Removed in a diagnostic session on the global-route database
(placement parasitics), they gave the copy outputs about 20 ps (port 4 from
+8.3 to +28.1 ps) and the readies 0 to 3 ps. A clock-tree stage that buffers
scan_enable alone (insert_buffer at its pin), run through the global-route
stage in a build folder of its own, read -171.7 ps at SS (TNS -97.7 ns)
against -129.6 ps, and its worst paths were not examined; it was not kept.
Of the output gates, 17 of 48 had their registers more than 12 ps ahead of
the mean clock arrival (late arrivals compared), so most of the clock lead
on the ready paths is the 5% derate, not the tree.
