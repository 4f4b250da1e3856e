# Chartreuse-NOC

Chartreuse-NOC is the on-die torus fabric of a pod training accelerator: eight
router tiles wired as a 4x2 folded torus, and a top level that holds the link
stations, the local-port registers, the APB register block and 48 flit
counters. The router tile (`cnoc_tile`) is one hardened partition placed
eight times. Every router has four torus ports and one local port, each
carrying 128-bit flits with credit flow control on three virtual channels. The
design is in ASAP7 and runs at 1.35 GHz at the slow corner.

![Router tile, final layout (tile run 06)](doc/images/cnoc_tile.png)

![Fabric top, final layout with the eight tiles (fabric run 28)](doc/images/cnoc_fabric.png)

The specification is [doc/specification.rst](doc/specification.rst), the
port and register behaviour is in [doc/interface.rst](doc/interface.rst), and
chip integration is covered in [doc/integration.rst](doc/integration.rst).

## Targets and results

The following table gives each target of the specification with the measured
figure and the run that produced it. Release 1.3 is the design of commit
`e94fb99`. Figures that name tile run 17 or fabric run 28 come from one
`make signoff` in a clean clone of that commit, with `../shared` beside it
(see the status below). Figures that name earlier runs are from layouts that
those runs built: the tile's layout has not changed since tile run 10. Run
records are in [runs/](runs/runs.rst), and excerpts of the timing reports in
[runs/timing/](runs/timing/).

| Target | Limit | Router tile | Fabric top |
|---|---|---|---|
| Fabric clock at SS, 0.63 V, 100 C, 5% OCV | 740.7 ps, setup slack >= 0 | +32.0 ps (tile run 17, sign-off) | +69.3 ps (fabric run 28, sign-off) |
| Hold at SS and FF | >= 0 | +7.1 ps at FF (tile run 17, sign-off) | +1.0 ps at FF (fabric run 28, sign-off) |
| Flat timing across both levels, SS and FF, both modes | setup and hold >= 0 | | +26.2 ps setup at func SS, +4.5 ps hold at FF (fabric run 28, own check) |
| Placed instances | about 345,000 in all | 41,149 per copy (tile run 17) | 44,826 of the top; 374,018 with the eight copies (fabric run 28) |
| SLVT share of instances | <= 32% | 8.1% on the final layout (tile run 17) | 3.7% on the final layout (fabric run 28) |
| Static IR drop per rail at virus power | tile 0.7%, top 1.7% | 0.483% VDD, 0.412% VSS (tile run 17); each copy on its own virus replay 0.366 to 0.425% VDD, 0.334 to 0.343% VSS (tile run 17) | 1.38% VDD, 1.42% VSS (fabric run 28); 1.39% and 1.43% in fabric run 27, 1.56% and 1.41% in fabric run 23, 1.55% and 1.48% in fabric run 20, 1.59% and 1.46% in fabric run 18, 1.79% and 1.99% in fabric run 12, 6.29% and 6.12% in fabric run 08 |
| Router bandwidth | >= 855 Gb/s | 864.0 Gb/s (router bench `peak`, tile run 17) | |
| Congestion reaction | <= 6 cycles | 2 cycles (router bench `sideband`, tile run 17) | |
| Hop latency, zero load | <= 6 cycles | | 6 cycles (fabric bench, fabric run 28) |
| Power virus, accepted injection rate | reported | | 0.593 to 0.631 flit per cycle (fabric bench, fabric run 28) |
| Power at the virus, TT | reported | 25.1 mW (router workload, tile run 17) | 244.5 mW, of which the top's own cells 43.9 mW (fabric run 28) |
| Layers | tile M1-M6, top M1-M7, M8/M9 power | M1-M6 (tile run 17) | M1-M7 signals, M8/M9 grid only (fabric run 28) |
| Plain channels between tiles | <= 12 um | | 11.88 um (fabric run 28, final-layout floorplan check) |
| Outline | tile 10,527 um2, fabric 138,739 um2 | 10,526.8 um2 (102.6 um square) | 379.782 x 365.310 um |
| Tile starting utilization | 62% | 61.84% (tile run 11) | |
| Line and branch coverage | >= 90% | 100% and 99.15% (tile run 17) | 99.67% and 98.68% (fabric run 28) |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (tile run 17) | 26 of 30, 19 of 20 (fabric run 28) |
| Clock-tree slew at every tree pin, final layout | 60 ps (the tree's target) | 49.8 ps (tile run 17, own check) | 61.8 ps, 3 of 9,499 pins over the target at SS (fabric run 28, own check), not met |

![Static drop of the top on VDD under the virus (fabric run 28)](doc/images/ir/cnoc_fabric_VDD_ir.png)

## Status

The design is not signed off. Release 1.3 is the design of commit
`e94fb99`. One `make signoff` in a clean clone of that commit, with
`../shared` beside it, gave `SIGNOFF PASS cnoc_tile: 27 passed` (tile run 17)
and `SIGNOFF PASS cnoc_fabric: 29 passed` (fabric run 28), each as one
whole `signoff run` with the lock compared, but the project's own check of
the top's clock-tree slew failed in the same run, so `make signoff` ended with
an error. The record is
[runs/cnoc_fabric_28_release.rst](runs/cnoc_fabric_28_release.rst). Release
1.2 was commit `60a70a1` (tile run 16, fabric run 27), release 1.1 commit
`9e2bc51` (tile run 15, fabric run 23) and release 1.0 commit `a1296d0`
(tile run 14, fabric run 20). The tile has not changed since release 1.0.

Release 1.3 changes one step of the top's flow. After the clock tree is
built, every tree buffer whose loads stand on opposite sides of a tile gets
a driver on each side: a copy of the buffer, fed from the same net, takes
the loads of the far side, and each stands halfway between the buffer's
place and its loads, or just beside the tile (commit `e94fb99`). In release
1.2 a BUFx8 beside tile 2 drove one leaf buffer below the tile and one above
it over 197 um of routed wire, and read 108.5 ps against the tree's 60 ps;
those loads now read 22.8 and 31.9 ps.

Sign-off read +69.3 ps setup at func SS, +1.0 ps hold at FF, 263.0 ps on
the worst pin against 320 ps, 32.3 ps of skew at port registers, and a drop
of 1.38% on VDD and 1.42% on VSS. The layout has no ECO script or patch
of its own: the ECO stage is part of the flow, and no metal change of an
earlier layout is kept.

Every legalization from the clock tree on puts a bank cell that it pushed
over the strip's edge back inside, every clock gate of the top is sized for
its gated net after the tree, port and repair buffers that placement puts in
the counter bank's region join the bank's group, the ECO stage gives the leaf
buffer of every port register more than 25 ps early the regular-Vt cell of
its size, and the hold buffers on local 6's inputs stand in the east margin
beside router 6 rather than in local 6's fence.

Open, listed in [signoff/pending](signoff/pending):

* The top's clock-tree slew misses its own target of 60 ps at 3 of 9,499 pins
  at SS, 60.6 to 61.8 ps, and meets it at FF (fabric run 28). All three are
  leaf buffers' inputs on the gated net of counter group 2 member 1, whose
  ICGx5 is already the strongest single-width gate. Release 1.2 read 12 pins
  and 108.5 ps, release 1.1 18 pins and 70.6 ps. The attempts on the top's
  gated nets and why none was kept are listed in the pending row.

Every other own check of the `signoff` target passed on release 1.3's layouts:
scan shift through every chain, the four-state reset checks on RTL and
netlists, flat timing (+26.2 ps setup at func SS, +4.5 ps hold at FF), the
drop of each tile copy under its own replay of the virus (0.366 to 0.425% on
VDD, 0.334 to 0.343% on VSS), the Vt
shares, both levels' floorplan checks and the tile's clock slew. The top's
clock-tree slew fails, so the `signoff` target as a whole ends with an error
although both `signoff run`s pass. A weakness of the flow that fabric runs 19,
22 and 24 showed stays open: the mouth of the channel between tiles 5 and 6
runs close to full, and a change that crowds it can make detailed routing lay
tile 5's local-port outputs round the tile (up to 230 um for a 30 um hop).
Since commit `a9bcc51` such a run stops before detailed routing, where the
last global route leaves a channel edge over its tracks (fabric run 24
stopped there, and the first layout of release 1.2 at the mouth of the
channel between rows 1 and 2), but nothing yet frees the mouth between
tiles 5 and 6. Hold at FF has 1.0 ps of margin at sign-off.

Six mutants survive, with reasons in the run records. Tile mutant 23 and
fabric mutants 0, 12, 27 and 109 act only on traffic that the routing rules
never produce. Fabric mutant 5 loads the command fields on a refused COMMAND
write too, where no request follows that could read them.

The RTL was frozen at `5055176`. Two changes followed. A returned credit
became usable one cycle late, so every credit loop was one cycle long
(commit `b017983`, with its reason in
[runs/cnoc_bench_01_acceptance.rst](runs/cnoc_bench_01_acceptance.rst)), and
the APB block's command fields lost their reset (commit `9572537`, with its
reason in [runs/cnoc_fabric_27_release.rst](runs/cnoc_fabric_27_release.rst)).
The RTL assertions also start only after a reset of three clock edges
(commit `d7eb60d`), which no netlist contains.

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
`e94fb99` (release 1.3 before its records), in a clean clone with an empty
home on an otherwise idle machine, passed all 19 steps in 1,892 s, just over
the aim of about 30 minutes. The simulator benches' lane ended last and
sets that time: each of the fabric bench's seven bad-input cases builds its
own copy of the bench, one after another. An idle
run of commit `89024f9` (release 1.2 with its records) took 2,334 s, and
building two copies at a time (commit `71d9a1b`) took 2,363 s and was taken
out again.
Known misses of the project's own checks are listed with
their figures in [signoff/pending](signoff/pending).
