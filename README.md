# Chartreuse-NOC

Chartreuse-NOC is the on-die torus fabric of a pod training accelerator: eight
router tiles wired as a 4x2 folded torus, and a top level that holds the link
stations, the local-port registers, the APB register block and 48 flit
counters. The router tile (`cnoc_tile`) is one hardened partition placed
eight times. Every router has four torus ports and one local port, each
carrying 128-bit flits with credit flow control on three virtual channels. The
design is in ASAP7 and runs at 1.35 GHz at the slow corner.

![Router tile, final layout (tile run 06)](doc/images/cnoc_tile.png)

![Fabric top, final layout with the eight tiles (fabric run 08)](doc/images/cnoc_fabric.png)

The specification is [doc/specification.rst](doc/specification.rst), the
port and register behaviour is in [doc/interface.rst](doc/interface.rst), and
chip integration is covered in [doc/integration.rst](doc/integration.rst).

## Targets and results

The following table gives each target of the specification with the measured
figure and the run that produced it. Release 1.0 is the design of commit `caf3f1e`; later commits change only records and documents.
Its `make signoff` from a clean checkout at commit `887d6f4` gave tile run 11
and fabric run 12; fabric run 13 is the ECO on that routed database with the
repair margin of release 1.0. Run records are in [runs/](runs/runs.rst), and
excerpts of the timing reports in [runs/timing/](runs/timing/).

| Target | Limit | Router tile | Fabric top |
|---|---|---|---|
| Fabric clock at SS, 0.63 V, 100 C, 5% OCV | 740.7 ps, setup slack >= 0 | +32.0 ps (tile run 11, sign-off) | +0.5 ps (fabric run 13, sign-off); -7.2 ps in fabric run 12 |
| Hold at SS and FF | >= 0 | +7.1 ps at FF (tile run 11, sign-off) | +4.4 ps at FF (fabric run 13, sign-off) |
| Flat timing across both levels, SS and FF, both modes | setup and hold >= 0 | | -1.2 ps setup at func SS, not met; hold +10.1 ps (fabric run 13, own check) |
| Placed instances | about 345,000 in all | 41,149 per copy (tile run 11) | 47,289 of the top; 376,481 with the eight copies (fabric run 12) |
| SLVT share of instances | <= 32% | 8.1% on the final layout (tile run 11) | 4.5% on the final layout (fabric run 12) |
| Static IR drop per rail at virus power | tile 0.7%, top 1.7% | 0.483% VDD, 0.413% VSS (tile run 11); each copy on its own virus replay 0.366 to 0.425% VDD, 0.334 to 0.343% VSS | 1.79% VDD, 1.99% VSS (fabric run 12), not met; was 6.29% and 6.12% (fabric run 08) |
| Router bandwidth | >= 855 Gb/s | 864.0 Gb/s (router bench `peak`) | |
| Congestion reaction | <= 6 cycles | 2 cycles (router bench `sideband`) | |
| Hop latency, zero load | <= 6 cycles | | 6 cycles (fabric bench, fabric run 12) |
| Power virus, accepted injection rate | reported | | 0.593 to 0.631 flit per cycle (fabric bench, fabric run 12) |
| Power at the virus, TT | reported | 25.1 mW (router workload, tile run 11) | 247.3 mW (fabric run 12) |
| Layers | tile M1-M6, top M1-M7, M8/M9 power | M1-M6 (tile run 11) | M1-M7 signals, M8/M9 grid only (fabric run 12) |
| Plain channels between tiles | <= 12 um | | 11.88 um (fabric run 12, final layout) |
| Outline | tile 10,527 um2, fabric 138,739 um2 | 10,526.8 um2 (102.6 um square) | 379.782 x 365.310 um |
| Tile starting utilization | 62% | 61.84% (tile run 11) | |
| Line and branch coverage | >= 90% | 100% and 99.15% (tile run 11) | 99.67% and 98.69% (fabric run 12) |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (tile run 11) | 26 of 30, 19 of 20 (fabric run 12) |
| Clock-tree slew at every tree pin, final layout | 60 ps (the tree's target) | 45.8 ps (tile run 11) | 64.2 ps at 1 of 9,751 pins, 8 over the target (fabric run 13) |

![Static drop of the top on VSS under the virus (fabric run 12)](doc/images/ir/cnoc_fabric_VSS_ir.png)

## Status

Release 1.0 is not signed off. The router tile is signed off: its whole
`signoff run signoff/cnoc_tile.toml --record` in the release run gave
SIGNOFF PASS (tile run 11).

The fabric top reaches GDS at full size with the eight tile GDS merged, and
is routed against the tile abstract that sign-off names. Its routing and DRC
checks are clean: the 622 rule faults and the 10 V4 markers of fabric run 08
are gone (fabric run 12). The release run of the top ended with SIGNOFF FAIL
on the following items.

* The static drop misses the top's share of 1.7% at 1.79% on VDD and 1.99%
  on VSS (fabric run 12), after three attempts. The rest lies in the M7, M8
  and M9 mesh under the tiles' current. It is listed in `signoff/pending`.
* Setup missed by 7.2 ps at local 3's input registers, because the ECO's
  repair margin of 10 ps did not cover the difference between the flow's and
  sign-off's extraction. The ECO with a 30 ps margin on the same routed
  database gives +0.5 ps at sign-off (fabric run 13), whose routing, DRC and
  LVS also pass. Its whole run failed levels, record and ir only because its
  folder held a copy of the tile's GDS that no tile run had judged, so the
  tiles counted no power there (run record 13).
* The pending rows for routing and DRC had nothing left under them, which
  sign-off counts as a failure; they were removed after the run.

The project's own checks in the release run passed but for two: flat timing
at func SS (-9.7 ps on the same paths, -1.2 ps after the ECO of fabric run 13) and the
top's clock-tree slew (8 of 9,751 tree pins over the 60 ps target, worst
64.4 ps), which is listed in `signoff/pending`. Scan shift through every
chain, the four-state reset checks, the floorplan and Vt targets on the
final layouts and the drop of every tile copy passed.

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
passed on the miss that `signoff/pending` lists.
Known misses that `signoff` reports are listed with their figures in
[signoff/pending](signoff/pending).
