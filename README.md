# Chartreuse-NOC

Chartreuse-NOC is the on-die torus fabric of a pod training accelerator: eight
router tiles wired as a 4x2 folded torus, and a top level that holds the link
stations, the local-port registers, the APB register block and 48 flit
counters. The router tile (`cnoc_tile`) is one hardened partition placed
eight times. Every router has four torus ports and one local port, each
carrying 128-bit flits with credit flow control on three virtual channels. The
design is in ASAP7 and runs at 1.35 GHz at the slow corner.

![Router tile, final layout (tile run 06)](doc/images/cnoc_tile.png)

![Fabric top, final layout with the eight tiles (fabric run 23)](doc/images/cnoc_fabric.png)

The specification is [doc/specification.rst](doc/specification.rst), the
port and register behaviour is in [doc/interface.rst](doc/interface.rst), and
chip integration is covered in [doc/integration.rst](doc/integration.rst).

## Targets and results

The following table gives each target of the specification with the measured
figure and the run that produced it. Release 1.1 is the design of commit
`9e2bc51`. Figures that name tile run 15 or fabric run 23 come from one
`make signoff` in a clean clone of that commit, with `../shared` beside it
(see the status below). Figures that name earlier runs are from layouts that
those runs built: the tile's layout has not changed since tile run 10. Run
records are in [runs/](runs/runs.rst), and excerpts of the timing reports in
[runs/timing/](runs/timing/).

| Target | Limit | Router tile | Fabric top |
|---|---|---|---|
| Fabric clock at SS, 0.63 V, 100 C, 5% OCV | 740.7 ps, setup slack >= 0 | +32.0 ps (tile run 15, sign-off) | +47.9 ps (fabric run 23, sign-off) |
| Hold at SS and FF | >= 0 | +7.1 ps at FF (tile run 15, sign-off) | +4.0 ps at FF (fabric run 23, sign-off) |
| Flat timing across both levels, SS and FF, both modes | setup and hold >= 0 | | +26.2 ps setup at func SS, +4.3 ps hold at FF (fabric run 23, own check) |
| Placed instances | about 345,000 in all | 41,149 per copy (tile run 15) | 46,293 of the top; 375,485 with the eight copies (fabric run 23) |
| SLVT share of instances | <= 32% | 8.1% on the final layout (tile run 15) | 3.8% on the final layout (fabric run 23) |
| Static IR drop per rail at virus power | tile 0.7%, top 1.7% | 0.483% VDD, 0.412% VSS (tile run 15); each copy on its own virus replay 0.366 to 0.425% VDD, 0.334 to 0.343% VSS (tile run 15) | 1.56% VDD, 1.41% VSS (fabric run 23); 1.55% and 1.48% in fabric run 20, 1.59% and 1.46% in fabric run 18, 1.79% and 1.99% in fabric run 12, 6.29% and 6.12% in fabric run 08 |
| Router bandwidth | >= 855 Gb/s | 864.0 Gb/s (router bench `peak`, tile run 15) | |
| Congestion reaction | <= 6 cycles | 2 cycles (router bench `sideband`, tile run 15) | |
| Hop latency, zero load | <= 6 cycles | | 6 cycles (fabric bench, fabric run 23) |
| Power virus, accepted injection rate | reported | | 0.593 to 0.631 flit per cycle (fabric bench, fabric run 23) |
| Power at the virus, TT | reported | 25.1 mW (router workload, tile run 15) | 245.2 mW, of which the top's own cells 44.7 mW (fabric run 23) |
| Layers | tile M1-M6, top M1-M7, M8/M9 power | M1-M6 (tile run 15) | M1-M7 signals, M8/M9 grid only (fabric run 23) |
| Plain channels between tiles | <= 12 um | | 11.88 um (fabric run 23, final-layout floorplan check) |
| Outline | tile 10,527 um2, fabric 138,739 um2 | 10,526.8 um2 (102.6 um square) | 379.782 x 365.310 um |
| Tile starting utilization | 62% | 61.84% (tile run 11) | |
| Line and branch coverage | >= 90% | 100% and 99.15% (tile run 15) | 99.67% and 98.69% (fabric run 23) |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (tile run 15) | 26 of 30, 19 of 20 (fabric run 23) |
| Clock-tree slew at every tree pin, final layout | 60 ps (the tree's target) | 49.8 ps (tile run 15, own check) | 70.6 ps, 18 of 9,591 pins over the target (fabric run 23, own check), not met |

![Static drop of the top on VDD under the virus (fabric run 23)](doc/images/ir/cnoc_fabric_VDD_ir.png)

## Status

The design is not signed off. Release 1.1 is the design of commit
`9e2bc51`. One `make signoff` in a clean clone of that commit, with
`../shared` beside it, gave `SIGNOFF PASS cnoc_tile: 27 passed` (tile run 15)
and `SIGNOFF PASS cnoc_fabric: 29 passed` (fabric run 23), each as one
whole `signoff run` with the lock compared, but the project's own check of
the top's clock-tree slew failed in the same run, so `make signoff` ended with
an error. The record is
[runs/cnoc_fabric_23_release.rst](runs/cnoc_fabric_23_release.rst). Release
1.0 was commit `a1296d0` (tile run 14, fabric run 20); the tile has not
changed since, and its final layout is the same byte for byte. Later
commits add records and documents; one trial of the tree stage (commit
`ce83a37`, fabric run 25) was taken out again by commit `6367409`, so the
flow of later commits is that of `9e2bc51`.

Release 1.1 changes one thing in the top's flow. Every local input is
timed for hold from the mean clock arrival, so the tree stage puts a chain
of hold buffers in front of most input registers, and each buffer joined
its register's fence. Local 6's fence held 854 of them, packed into its
corner next to router 6's north-east corner, where the detailed router
left its last violations in fabric runs 15, 16 and 19, and, in a rerun of
fabric run 20's first ECO pass, for most of its 17 minutes. The chains on local
6's inputs now leave the fence and stand in the east margin beside router
6, which held 2% of cells. From the same placement, the stages from the
tree to GDS took 924 s instead of 2,164 s, and the ECO closed in its second
pass instead of its third. Sign-off read +47.9 ps setup, +4.0 ps hold,
289.0 ps on the worst pin against 320 ps, and a drop of 1.56% on VDD and
1.41% on VSS.

Since fabric run 18, every legalization from the clock tree on puts a bank
cell that it pushed over the strip's edge back inside, and every clock gate
of the top is sized for its gated net after the tree. On fabric run 23's
final layout all 3,356 bank and APB cells stand in the strip.

Open, listed in [signoff/pending](signoff/pending):

* The top's clock-tree slew misses its own target of 60 ps at 18 of 9,591 pins
  at SS (worst 70.6 ps, fabric run 23), all on the gated nets of local 4's and
  local 6's egress gates. Each is an ICGx5 that stands in its local port's
  fence and drives eight or nine leaf buffers, which the tree builder keeps
  outside every fence, at its edges. Eleven attempts failed and are listed
  with their figures: a bound on the distance between tree buffers, buffers
  after the tree, a lower slew aim, buffers halfway along the long branches,
  the kit's strongest gate before the tree or on the routed database (the
  wider gates fail placement's blocked-layer check under the top's M3 straps),
  sizing to the strongest single-width gate, a clock buffer after each gate, a
  copy of each gate that shares its loads (fabric run 21: 56.5 ps at worst,
  but the equivalence proof found no partner for the copies' latches and gave
  no answer), the gate's leaf buffers drawn towards it (fabric runs 22 and 24:
  detailed routing laid tile 5's local-port outputs round the tile, and global
  routing overflowed the mouth of the channel between tiles 5 and 6), and the
  leaf buffers moved into the gate's fence (fabric run 25). The last met the
  target at every pin (worst 58.6 ps), but sign-off then read hold at -1.1 ps
  at FF on three scan paths of local 7 where the flow read +4.8 ps; an ECO
  hold margin of 6 ps mended them with 1,775 buffers and took two pins to 60.5
  ps, and one buffer on each scan input under 6 ps instead (fabric run 26) met
  the target again but left sign-off's hold at -0.66 ps on two scan paths.
  None of these was kept; a hold repair of those scan paths with some margin,
  followed by a whole sign-off, is the next step.

Every other own check of the `signoff` target passed on release 1.1's layouts:
scan shift through every chain, the four-state reset checks on RTL and
netlists, flat timing (+26.2 ps setup at func SS, +4.3 ps hold at FF), the
drop of each tile copy under its own replay of the virus (0.366 to 0.425% on
VDD, 0.334 to 0.343% on VSS), the Vt shares, both levels' floorplan checks and
the tile's clock slew. The top's clock-tree slew fails, so the `signoff`
target as a whole ends with an error although both `signoff run`s pass. A
weakness of the flow that fabric runs 19, 22 and 24 showed stays open: the
mouth of the channel between tiles 5 and 6 runs close to full, and a change
that crowds it can make detailed routing lay tile 5's local-port outputs round
the tile (up to 230 um for a 30 um hop). Since commit `a9bcc51` such a run
stops before detailed routing, where the last global route leaves a channel
edge over its tracks (fabric run 24 stopped there), but nothing yet frees that
mouth.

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
| `make` | the hand-off views in `build/handoff/`: GDS, netlist, SPEF and SDC of both levels, and the tile's LEF and Liberty |
| `make signoff` | rebuilds every level to GDS and runs `signoff run` on the tile, then the top, then the project's own checks, the drop of each tile copy and the clock-tree slew |
| `make sim-tile`, `make sim-fabric` | the router and fabric benches |
| `make sim-command-skew` | the COMMAND handshake under an APB reset that reaches the request and the command fields in different `pclk` edges |
| `make own-checks` | scan shift through every chain and the four-state reset check |
| `make model` | the Murphi models of the link protocol (outside CI) |

`make ci` runs in lanes. The function checks of each level and the simulator
benches start beside the flows. The tile's checks and the bad-input cases that
need only the tile or no layout run beside the fabric flow, and the fabric's
early sign-off checks and floorplan case run beside the rest of its flow once
it is placed. Only the fabric's route gate, floorplan targets, equivalence and
flat timing (with its case) follow the fabric flow. A whole CI run of commit
`6367409`, whose flow is that of release 1.1, in a clean clone with an empty
home, passed all 19 steps in 1,682 s, while release 1.1's `make signoff` ran
beside it on the same machine: the tile flow took 245 s, the fabric's
synthesis and placement 213 s, the rest of the fabric flow 1,081 s (its ECO
closed in the second pass), and the longest lane of checks after it 116 s
(flat timing and its case); the simulator benches' lane, which starts at once,
ended last, 27 s after those. The aim of about 30 minutes is met. Before
release 1.1 the fabric flow alone took over 35 minutes, and whole CI runs
2,525 to 3,015 s. Known misses of the project's own checks are listed with
their figures in [signoff/pending](signoff/pending).
