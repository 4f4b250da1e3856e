# Chartreuse-NOC

Chartreuse-NOC is the on-die torus fabric of a pod training accelerator: eight
router tiles wired as a 4x2 folded torus, and a top level that holds the link
stations, the local-port registers, the APB register block and 48 flit
counters. The router tile (`cnoc_tile`) is one hardened partition placed
eight times. Every router has four torus ports and one local port, each
carrying 128-bit flits with credit flow control on three virtual channels. The
design is in ASAP7 and runs at 1.35 GHz at the slow corner.

![Router tile, final layout (tile run 06)](doc/images/cnoc_tile.png)

![Fabric top, final layout with the eight tiles (fabric run 17)](doc/images/cnoc_fabric.png)

The specification is [doc/specification.rst](doc/specification.rst), the
port and register behaviour is in [doc/interface.rst](doc/interface.rst), and
chip integration is covered in [doc/integration.rst](doc/integration.rst).

## Targets and results

The following table gives each target of the specification with the measured
figure and the run that produced it. Release 1.0 is the design of commit `caf3f1e`.
Its `make signoff` from a clean checkout at commit `887d6f4` gave tile run 11
and fabric run 12; fabric run 13 is the ECO on that routed database with the
repair margin of release 1.0. Figures that name tile run 12 or fabric run
17 come from the later design of commit `f35472e`, whose top has a new grid
and hold plan. Run records are in [runs/](runs/runs.rst), and
excerpts of the timing reports in [runs/timing/](runs/timing/).

| Target | Limit | Router tile | Fabric top |
|---|---|---|---|
| Fabric clock at SS, 0.63 V, 100 C, 5% OCV | 740.7 ps, setup slack >= 0 | +32.0 ps (tile run 11, sign-off) | -21.9 ps at 1 of 22,123 endpoints (fabric run 17, sign-off), not met; +0.5 ps in fabric run 13 |
| Hold at SS and FF | >= 0 | +7.1 ps at FF (tile run 11, sign-off) | +2.2 ps at FF (fabric run 17, sign-off) |
| Flat timing across both levels, SS and FF, both modes | setup and hold >= 0 | | -6.8 ps setup at func SS at one endpoint, not met; hold +5.1 ps (fabric run 17, own check) |
| Placed instances | about 345,000 in all | 41,149 per copy (tile run 11) | 46,116 of the top; 375,308 with the eight copies (fabric run 17) |
| SLVT share of instances | <= 32% | 8.1% on the final layout (tile run 11) | 1.5% on the final layout (fabric run 17) |
| Static IR drop per rail at virus power | tile 0.7%, top 1.7% | 0.483% VDD, 0.411% VSS (tile run 12); each copy on its own virus replay 0.366 to 0.425% VDD, 0.334 to 0.343% VSS (tile run 12) | 1.60% VDD, 1.47% VSS (fabric run 17); was 1.79% and 1.99% (fabric run 12) and 6.29% and 6.12% (fabric run 08) |
| Router bandwidth | >= 855 Gb/s | 864.0 Gb/s (router bench `peak`) | |
| Congestion reaction | <= 6 cycles | 2 cycles (router bench `sideband`) | |
| Hop latency, zero load | <= 6 cycles | | 6 cycles (fabric bench, fabric run 12) |
| Power virus, accepted injection rate | reported | | 0.593 to 0.631 flit per cycle (fabric bench, fabric run 12) |
| Power at the virus, TT | reported | 25.1 mW (router workload, tile run 11) | 244.8 mW (fabric run 17) |
| Layers | tile M1-M6, top M1-M7, M8/M9 power | M1-M6 (tile run 11) | M1-M7 signals, M8/M9 grid only (fabric run 12) |
| Plain channels between tiles | <= 12 um | | 11.88 um (fabric run 12, final layout) |
| Outline | tile 10,527 um2, fabric 138,739 um2 | 10,526.8 um2 (102.6 um square) | 379.782 x 365.310 um |
| Tile starting utilization | 62% | 61.84% (tile run 11) | |
| Line and branch coverage | >= 90% | 100% and 99.15% (tile run 11) | 99.67% and 98.69% (fabric run 12) |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (tile run 11) | 26 of 30, 19 of 20 (fabric run 12; fabric run 17 passed the same check) |
| Clock-tree slew at every tree pin, final layout | 60 ps (the tree's target) | 45.8 ps (tile run 11) | 70.1 ps, 25 of 9,591 pins over the target (fabric run 17), not met |

![Static drop of the top on VDD under the virus (fabric run 17)](doc/images/ir/cnoc_fabric_VDD_ir.png)

## Status

Release 1.0 (commit `caf3f1e`) is not signed off, and neither is the later
design. The router tile is signed off: its whole `signoff run` gave SIGNOFF
PASS in the release run (tile run 11) and again with the fabric's new feed
points (tile run 12).

After release 1.0 the top's grid and hold plan were changed (run records
[14](runs/cnoc_fabric_14_grid.rst) and [17](runs/cnoc_fabric_17_release.rst)).
VSS straps beside each tile's centre line, 28 V6 cuts at each tile pin
crossing, M6 straps in the south margin and an M7 strap of each net inside
the west and east edges bring the top's drop within its share of 1.7%:
1.60% on VDD and 1.47% on VSS (fabric run 17). Hold buffers for the input
ports now go in at the tree stage, and the ECO runs in two passes. The whole
sign-off of that layout (`make signoff` in a clean clone of `6514eb1`,
resumed at the ECO stage after `f35472e`) fails on the following items.

* Setup misses by 21.9 ps at one of 22,123 endpoints, from the link station
  of router 2's port 2 to tile 3; the flow's extraction read -6.7 ps there.
* Five pins exceed the 320 ps slew limit at SS (worst 365.8 ps), on nets
  that the ECO laid again.
* The ir check failed only on its pending row, which had nothing left under
  it and was removed after the run.

Its routing, DRC, LVS and levels checks pass. Of the project's own checks,
flat timing misses by 6.8 ps at the same link path (the local input paths
that missed in fabric runs 12 and 13 now pass), the top's clock-tree slew
fails at 25 pins (worst 70.1 ps), and the final-layout floorplan check finds
2 of 3,356 counter-bank cells outside the strip; the rest pass. A third ECO
pass on the routed database read +12.4 ps in the flow but left three slews
over the limit, so the slews need a repair of their own before the next
whole run. Six mutants
survive with reasons in the run records: tile mutant 23 and fabric mutants
0, 12, 27 and 109 act only on traffic that the routing rules never produce,
and fabric mutant 6 changes a value that never reaches an output.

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

`make ci` runs the function checks and the simulator benches beside the
flows. From a clean clone of commit `1679942` at 8 threads, `.ci/run` passed
all 16 steps in 23 minutes, against an aim of 30. Its fabric flat timing step
passed on the miss that `signoff/pending` lists. CI was not run again on the
commits after it, whose flows and benches `make signoff` and the simulator
targets ran instead (fabric run 17).
Known misses that `signoff` reports are listed with their figures in
[signoff/pending](signoff/pending).
