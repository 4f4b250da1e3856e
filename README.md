# Chartreuse-NOC

Chartreuse-NOC is the on-die torus fabric of a pod training accelerator: eight
router tiles wired as a 4x2 folded torus, and a top level that holds the link
stations, the local-port registers, the APB register block and 48 flit
counters. The router tile (`cnoc_tile`) is one hardened partition placed
eight times. Every router has four torus ports and one local port, each
carrying 128-bit flits with credit flow control on three virtual channels. The
design is in ASAP7 and runs at 1.35 GHz at the slow corner.

![Router tile, final layout (tile run 06)](doc/images/cnoc_tile.png)

![Fabric top, final layout with the eight tiles (fabric run 18)](doc/images/cnoc_fabric.png)

The specification is [doc/specification.rst](doc/specification.rst), the
port and register behaviour is in [doc/interface.rst](doc/interface.rst), and
chip integration is covered in [doc/integration.rst](doc/integration.rst).

## Targets and results

The following table gives each target of the specification with the measured
figure and the run that produced it. Release 1.0 is the design of commit `caf3f1e`.
Figures that name tile run 13 or fabric run 18 come from `make signoff` in a
clean clone of commit `0db49a2` (see the status below for how that run was
completed). Figures that name earlier runs are from layouts that those runs
built: the tile's layout has not changed since tile run 10. Run records are
in [runs/](runs/runs.rst), and excerpts of the timing reports in
[runs/timing/](runs/timing/).

| Target | Limit | Router tile | Fabric top |
|---|---|---|---|
| Fabric clock at SS, 0.63 V, 100 C, 5% OCV | 740.7 ps, setup slack >= 0 | +32.0 ps (tile run 13, sign-off) | +23.8 ps (fabric run 18, sign-off) |
| Hold at SS and FF | >= 0 | +7.1 ps at FF (tile run 13, sign-off) | +3.0 ps at FF (fabric run 18, sign-off) |
| Flat timing across both levels, SS and FF, both modes | setup and hold >= 0 | | +25.6 ps setup at func SS, +5.2 ps hold at FF (fabric run 18, own check) |
| Placed instances | about 345,000 in all | 41,149 per copy (tile run 13) | 46,175 of the top; 375,367 with the eight copies (fabric run 18) |
| SLVT share of instances | <= 32% | 8.1% on the final layout (tile run 13) | 1.5% on the final layout (fabric run 18) |
| Static IR drop per rail at virus power | tile 0.7%, top 1.7% | 0.483% VDD, 0.412% VSS (tile run 13); each copy on its own virus replay 0.366 to 0.425% VDD, 0.334 to 0.343% VSS (tile run 13) | 1.59% VDD, 1.46% VSS (fabric run 18); 1.60% and 1.47% in fabric run 17, 1.79% and 1.99% in fabric run 12, 6.29% and 6.12% in fabric run 08 |
| Router bandwidth | >= 855 Gb/s | 864.0 Gb/s (router bench `peak`, tile run 13) | |
| Congestion reaction | <= 6 cycles | 2 cycles (router bench `sideband`, tile run 13) | |
| Hop latency, zero load | <= 6 cycles | | 6 cycles (fabric bench, fabric run 18) |
| Power virus, accepted injection rate | reported | | 0.593 to 0.631 flit per cycle (fabric bench, fabric run 18) |
| Power at the virus, TT | reported | 25.1 mW (router workload, tile run 13) | 244.8 mW (fabric run 18) |
| Layers | tile M1-M6, top M1-M7, M8/M9 power | M1-M6 (tile run 13) | M1-M7 signals, M8/M9 grid only (fabric run 18) |
| Plain channels between tiles | <= 12 um | | 11.88 um (fabric run 18, final-layout floorplan check) |
| Outline | tile 10,527 um2, fabric 138,739 um2 | 10,526.8 um2 (102.6 um square) | 379.782 x 365.310 um |
| Tile starting utilization | 62% | 61.84% (tile run 11) | |
| Line and branch coverage | >= 90% | 100% and 99.15% (tile run 13) | 99.67% and 98.69% (fabric run 18) |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (tile run 13) | 26 of 30, 19 of 20 (fabric run 18) |
| Clock-tree slew at every tree pin, final layout | 60 ps (the tree's target) | 49.8 ps (tile run 13, own check) | 70.2 ps, 23 of 9,591 pins over the target (fabric run 18, own check), not met |

![Static drop of the top on VDD under the virus (fabric run 18)](doc/images/ir/cnoc_fabric_VDD_ir.png)

## Status

Both levels are signed off. `make signoff` in a clean clone of commit
`0db49a2` (the design of this README's figures; later commits change only
records, documents and the pending list) gave `SIGNOFF PASS cnoc_tile: 26
passed` (tile run 13) and `SIGNOFF PASS cnoc_fabric: 29 passed` (fabric run
18), each as one whole `signoff run`. The clone had no `../shared` beside it,
so the tile's run found no lock to compare. The make run was stopped after
the tile's whole run, the folder was put beside the clone, and the top's
whole run and the project's own checks were started by hand with the
commands of the `signoff` target. There the top's lock check passed, and
so did the tile's in a run of its own (`--only lock`). The record is
[runs/cnoc_fabric_18_release.rst](runs/cnoc_fabric_18_release.rst).

Fabric run 17 had missed setup by 21.9 ps and had five slews over 320 ps, all
on nets that the ECO laid again. The tree stage repairs slew on the
placement estimate, which misses the detours round the tiles. The flow now
repairs the nets over the limit on global-route wires, before detailed
routing, and the ECO runs passes until one is closed. Fabric run 18 closed
in its third pass, and sign-off read +23.8 ps setup, +3.0 ps hold, and
298.2 ps on the worst pin. The top's drop is 1.59% on VDD and 1.46% on VSS.

Open, listed in [signoff/pending](signoff/pending):

* The top's clock-tree slew misses its own target of 60 ps at 23 of 9,591
  pins (worst 70.2 ps). All of them lie on the gated nets of three clock
  gates. Six attempts failed and are listed with their figures: a bound on
  the distance between tree buffers, buffers after the tree, a lower slew
  aim, buffers halfway along the long branches, and the kit's strongest
  gate before the tree or on the routed database.
* The floorplan check of the top's final layout finds 2 of 3,356 bank and
  APB cells outside the strip (fabric runs 17 and 18). Making the bank's
  region again after the tree stopped the tree stage's legalization.

These two own checks fail, so the `signoff` target as a whole ends with an
error although both `signoff run`s pass.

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

`make ci` runs the function checks and the simulator benches beside the
flows. From a clean clone of commit `d96ab89`, with `../shared` beside it and
an empty HOME, `.ci/run` passed all 16 steps (`ci: 16 passed, 0 failed`) in
71 minutes. It ran beside the top's whole sign-off run, which took most of
the cores: its fabric flow took 3,766 s, where the same flow took 1,633 s in
fabric run 18, and its fabric mutants 3,482 s. The aim of about 30 minutes
was therefore not measured on a quiet machine. The last CI run on record
(on the commits of fabric run 17) failed on the top's route gate (-6.7 ps,
mended since) and, once the disk of its machine had filled with the
session's own scratch builds, on the steps after it. Known misses of the project's own
checks are listed with their figures in [signoff/pending](signoff/pending).
