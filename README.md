# Chartreuse-NOC

Chartreuse-NOC is the on-die torus fabric of a pod training accelerator: eight
router tiles wired as a 4x2 folded torus, and a top level that holds the link
stations, the local-port registers, the APB register block and 48 flit
counters. The router tile (`cnoc_tile`) is one hardened partition placed
eight times. Every router has four torus ports and one local port, each
carrying 128-bit flits with credit flow control on three virtual channels. The
design is in ASAP7 and runs at 1.35 GHz at the slow corner.

![Router tile, final layout (tile run 06)](doc/images/cnoc_tile.png)

![Fabric top, final layout with the eight tiles (fabric run 20)](doc/images/cnoc_fabric.png)

The specification is [doc/specification.rst](doc/specification.rst), the
port and register behaviour is in [doc/interface.rst](doc/interface.rst), and
chip integration is covered in [doc/integration.rst](doc/integration.rst).

## Targets and results

The following table gives each target of the specification with the measured
figure and the run that produced it. Release 1.0 is the design of commit
`a1296d0`. Figures that name tile run 14 or fabric run 20 come from one
`make signoff` in a clean clone of that commit, with `../shared` beside it
(see the status below). Figures that name earlier runs are from layouts that
those runs built: the tile's layout has not changed since tile run 10. Run
records are in [runs/](runs/runs.rst), and excerpts of the timing reports in
[runs/timing/](runs/timing/).

| Target | Limit | Router tile | Fabric top |
|---|---|---|---|
| Fabric clock at SS, 0.63 V, 100 C, 5% OCV | 740.7 ps, setup slack >= 0 | +32.0 ps (tile run 14, sign-off) | +46.9 ps (fabric run 20, sign-off) |
| Hold at SS and FF | >= 0 | +7.1 ps at FF (tile run 14, sign-off) | +3.1 ps at FF (fabric run 20, sign-off) |
| Flat timing across both levels, SS and FF, both modes | setup and hold >= 0 | | +26.2 ps setup at func SS, +4.6 ps hold at FF (fabric run 20, own check) |
| Placed instances | about 345,000 in all | 41,149 per copy (tile run 14) | 46,148 of the top; 375,340 with the eight copies (fabric run 20) |
| SLVT share of instances | <= 32% | 8.1% on the final layout (tile run 14) | 4.1% on the final layout (fabric run 20) |
| Static IR drop per rail at virus power | tile 0.7%, top 1.7% | 0.483% VDD, 0.412% VSS (tile run 14); each copy on its own virus replay 0.366 to 0.425% VDD, 0.334 to 0.343% VSS (tile run 14) | 1.55% VDD, 1.48% VSS (fabric run 20); 1.59% and 1.46% in fabric run 18, 1.79% and 1.99% in fabric run 12, 6.29% and 6.12% in fabric run 08 |
| Router bandwidth | >= 855 Gb/s | 864.0 Gb/s (router bench `peak`, tile run 14) | |
| Congestion reaction | <= 6 cycles | 2 cycles (router bench `sideband`, tile run 14) | |
| Hop latency, zero load | <= 6 cycles | | 6 cycles (fabric bench, fabric run 20) |
| Power virus, accepted injection rate | reported | | 0.593 to 0.631 flit per cycle (fabric bench, fabric run 20) |
| Power at the virus, TT | reported | 25.1 mW (router workload, tile run 14) | 245.4 mW, of which the top's own cells 44.9 mW (fabric run 20) |
| Layers | tile M1-M6, top M1-M7, M8/M9 power | M1-M6 (tile run 14) | M1-M7 signals, M8/M9 grid only (fabric run 20) |
| Plain channels between tiles | <= 12 um | | 11.88 um (fabric run 20, final-layout floorplan check) |
| Outline | tile 10,527 um2, fabric 138,739 um2 | 10,526.8 um2 (102.6 um square) | 379.782 x 365.310 um |
| Tile starting utilization | 62% | 61.84% (tile run 11) | |
| Line and branch coverage | >= 90% | 100% and 99.15% (tile run 14) | 99.67% and 98.69% (fabric run 20) |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (tile run 14) | 26 of 30, 19 of 20 (fabric run 20) |
| Clock-tree slew at every tree pin, final layout | 60 ps (the tree's target) | 49.8 ps (tile run 14, own check) | 67.9 ps, 21 of 9,591 pins over the target (fabric run 20, own check), not met |

![Static drop of the top on VDD under the virus (fabric run 20)](doc/images/ir/cnoc_fabric_VDD_ir.png)

## Status

Both levels are signed off, and release 1.0 is the design of commit
`a1296d0`. One `make signoff` in a clean clone of that commit, with
`../shared` beside it, gave `SIGNOFF PASS cnoc_tile: 27 passed` (tile run 14)
and `SIGNOFF PASS cnoc_fabric: 29 passed` (fabric run 20), each as one whole
`signoff run` with the lock compared. The record is
[runs/cnoc_fabric_20_release.rst](runs/cnoc_fabric_20_release.rst). Earlier
versions of this README named commit `caf3f1e` as release 1.0, before both
levels passed. Later commits change records, documents, the pending list
and the CI lanes, and two of the top's flow scripts. The ECO stage hands
router violations that extraction refuses to its next pass (commit
`a45d4a8`), and the route stage does not start detailed routing where the
last global route leaves a channel edge with more wires than tracks
(commit `a9bcc51`). Release 1.0's layout takes neither path: each of its
ECO passes left no violation, and its global route left no edge over. The
route and ECO stages of commit `a9bcc51`, run again from fabric run 20's
tree stage, wrote the same routed and repaired layouts and parasitics, byte
for byte. No run has yet met either new path. Two trials of the top's
clock gates (fabric runs 21 and 22) were made after the release and taken
out again, and the flow is otherwise that of `a1296d0`.

Since fabric run 18, every legalization from the clock tree on puts a bank
cell that it pushed over the strip's edge back inside, and every clock gate
of the top is sized for its gated net after the tree. On fabric run 20's
final layout all 3,356 bank and APB cells stand in the strip, and the
counter member's gate that read 62.0 ps is mended. Sign-off read +46.9 ps
setup, +3.1 ps hold, 302.5 ps on the worst pin against 320 ps, and a drop
of 1.55% on VDD and 1.48% on VSS. A clock buffer after each gate that still
missed was tried in fabric run 19 and taken out again (see its record).

Open, listed in [signoff/pending](signoff/pending):

* The top's clock-tree slew misses its own target of 60 ps at 21 of 9,591
  pins at SS (worst 67.9 ps), all on the gated nets of local 4's and local
  6's egress gates. Each is an ICGx5 driving eight or nine leaf buffers over
  63 to 65 um. Eight attempts failed and are listed with their figures: a
  bound on the distance between tree buffers, buffers after the tree, a
  lower slew aim, buffers halfway along the long branches, the kit's
  strongest gate before the tree or on the routed database (the wider gates
  fail placement's blocked-layer check under the top's M3 straps), sizing
  to the strongest single-width gate, a clock buffer after each gate, a
  copy of each gate that shares its loads (fabric run 21: 56.5 ps at worst,
  but the equivalence proof found no partner for the copies' latches and
  gave no answer), and the gate's leaf buffers drawn towards it (fabric run
  22: 33.0 to 39.6 ps on the placement estimate, but detailed routing laid
  tile 5's local-port outputs round the tile, -199.2 ps, and the ECO did not
  close).

Every other own check of the `signoff` target passed on those layouts:
scan shift through every chain, the four-state reset checks on RTL and
netlists, flat timing (+26.2 ps setup at func SS, +4.6 ps hold at FF), the
drop of each tile copy under its own replay of the virus, the Vt shares,
both levels' floorplan checks and the tile's clock slew. The top's
clock-tree slew fails, so the `signoff` target as a whole ends with an error
although both `signoff run`s pass. A weakness of the flow that fabric runs
19 and 22 showed stays open: detailed routing can lay tile 5's local-port
outputs round the tile (up to 230 um for a 30 um hop), which neither the
route stage nor the ECO mends. In fabric run 22 it started from a global
route that left four channel edges over their tracks at the mouth of the
channel between tiles 5 and 6. Such a run now stops before detailed
routing, but nothing yet frees that mouth.

Six mutants survive, with reasons in the run records. Tile mutant 23 and
fabric mutants 0, 12, 27 and 109 act only on traffic that the routing rules
never produce, and fabric mutant 6 changes a value that never reaches an
output.

The RTL was frozen at `5055176`. One change followed, with its reason in
[runs/cnoc_bench_01_acceptance.rst](runs/cnoc_bench_01_acceptance.rst): a
returned credit became usable one cycle late, so every credit loop was one
cycle long (commit `b017983`). The RTL assertions also start only after a
reset of three clock edges (commit `d7eb60d`), which no netlist contains.

## Building and testing

The project needs the ASAP7 kit and its layout flow platform (`$FLOW_HOME`),
the installed `signoff` command, which is the project's sign-off, and the
tools listed in [tools/README.rst](tools/README.rst), which also says which
tool runs each step. `build/` is where everything is built; it is never
committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: both flows at full size through detailed routing with their route gates, floorplan and Vt checks, the early sign-off checks, equivalence of each final netlist with its RTL, flat timing of the fabric, the own checks on their bad inputs, and the function checks of both levels (lock, design, bench, coverage, mutants) |
| `make` | the hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/handoff/` |
| `make signoff` | rebuilds every level to GDS and runs `signoff run` on the tile, then the top, then the project's own checks, the drop of each tile copy and the clock-tree slew |
| `make sim-tile`, `make sim-fabric` | the router and fabric benches |
| `make own-checks` | scan shift through every chain and the four-state reset check |
| `make model` | the Murphi models of the link protocol (outside CI) |

`make ci` runs in lanes. The function checks of each level and the simulator
benches start beside the flows. The tile's checks and the bad-input cases
that need only the tile or no layout run beside the fabric flow, and the
fabric's early sign-off checks and floorplan case run beside the rest of its
flow once it is placed. Only the fabric's route gate, floorplan targets,
equivalence and flat timing (with its case) follow the fabric flow. A whole
CI run of commit `271f86a`, in a clean clone with an empty home, passed all
19 steps in 2,629 s: the tile flow took 222 s, the fabric's synthesis and
placement 150 s, the rest of the fabric flow 2,129 s, and what followed it
128 s. The fabric flow, whose ECO closes in its third pass, sets that time,
so the aim of about 30 minutes is not met. The landing CI of commit
`99c6f69`, the first with lanes, passed in 3,015 s. Known misses of the
project's own checks are listed with their figures in
[signoff/pending](signoff/pending).
