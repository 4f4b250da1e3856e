# Chartreuse-NOC

Chartreuse-NOC is the on-die torus fabric of a pod training accelerator: eight
router tiles wired as a 4x2 folded torus, and a top level that holds the link
stations, the local-port registers, the APB register block and 48 flit
counters. The router tile (`cnoc_tile`) is one hardened partition placed
eight times. Every router has four torus ports and one local port, each
carrying 128-bit flits with credit flow control on three virtual channels. The
design is in ASAP7 and runs at 1.35 GHz at the slow corner.

![Router tile, final layout (tile run 06)](doc/images/cnoc_tile.png)

The specification is [doc/specification.rst](doc/specification.rst), the
port and register behaviour is in [doc/interface.rst](doc/interface.rst), and
chip integration is covered in [doc/integration.rst](doc/integration.rst).

## Targets and results

The following table gives each target of the specification with the measured
figure and the run that produced it. Run records are in [runs/](runs/runs.rst).

| Target | Limit | Router tile | Fabric top |
|---|---|---|---|
| Fabric clock at SS, 0.63 V, 100 C, 5% OCV | 740.7 ps, setup slack >= 0 | +27.4 ps (tile run 06, routed, sign-off) | +14.1 ps placed (fabric run 05), +16.0 ps after the clock tree, -58.7 ps on global routes (fabric run 06); not routed clean |
| Hold at SS and FF | >= 0 | +9.4 ps at FF (tile run 06) | +10.0 ps at FF after the clock tree (fabric run 06) |
| Placed instances | about 40,000 per tile, 25,000 top | 40,753 (tile run 06) | 27,081 synthesized; 39,475 placed with repair and link buffers, plus 10,557 taps (fabric run 05) |
| SLVT share of instances | <= 32% | 16.2% placed (tile run 03) | 1.7% placed (fabric run 05 placement, own check) |
| Static IR drop per rail at virus power | tile 0.7%, top 1.7% | 0.683% fed at the M7 crossings (tile run 06) | not run |
| Router bandwidth | >= 855 Gb/s | 864.0 Gb/s (router bench `peak`) | |
| Congestion reaction | <= 6 cycles | 2 cycles (router bench `sideband`) | |
| Hop latency, zero load | <= 6 cycles | | 6.00 (fabric bench `zero_load`) |
| Power virus, accepted injection rate | reported | | 0.58 to 0.60 flit per cycle (fabric bench `workload`) |
| Layers | tile M1-M6, top M1-M7, M8/M9 power | M1-M6 (tile run 05) | M1-M7 signals, M8/M9 grid only (fabric settings; not routed) |
| Plain channels between tiles | <= 12 um | | 11.99 um (fabric floorplan check) |
| Tile starting utilization | 62% | 61.84% (tile run 03) | |

## Status

The router tile is signed off: a whole `signoff run signoff/cnoc_tile.toml`
gave SIGNOFF PASS with every check of the specification's limits, its figures
recorded in `runs/signoff.csv` (tile run 06). The tile reaches GDS with no
DRC, LVS or router fault, and its IR drop of 0.683% per rail stays inside its
0.7% share with the feed points at the top's M7 straps.

The fabric is not signed off. The top is placed on its designed floorplan
with timing met at SS (+14.1 ps, fabric run 05), and its clock tree meets
timing with no overflow (+16.0 ps, fabric run 06), but detailed routing ends
with 4 shorts and setup reads -58.7 ps on global routes, so the top has no
extraction, no GDS and no whole sign-off run yet. Open items, each with its
figure, are listed in `signoff/pending`:

* the fabric's routing, GDS, IR drop under the virus, flat timing and whole
  sign-off run;
* the fabric bench catches 21 of 30 drawn mutants against a bar of 26;
* the Murphi ring model does not show the R2 deadlock at its cut-down size.

The RTL is not frozen yet, and coverage is not part of CI until it is (the
tile's benches reach 100% of lines and 99.0% of branches in tile run 06).

## Building and testing

The project needs the ASAP7 kit and its layout flow platform (`$FLOW_HOME`),
the installed `signoff` command, which is the project's sign-off, and the
tools listed in [tools/README.rst](tools/README.rst), which also says which
tool runs each step. `build/` is where everything is built; it is never
committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks of both levels (lock, design, bench, mutants), both flows at full size as far as they go, the route gate, floorplan and Vt checks, the early sign-off checks, equivalence of each placed netlist with its RTL, and the own checks on their bad inputs |
| `make` | the hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/handoff/` |
| `make signoff` | rebuilds every level to GDS and runs `signoff run` on the tile, then the top, then the project's own checks |
| `make sim-tile`, `make sim-fabric` | the router and fabric benches |
| `make own-checks` | scan shift through every chain and the four-state reset check |
| `make model` | the Murphi models of the link protocol (outside CI) |

Known misses that `signoff` reports are listed with their figures in
[signoff/pending](signoff/pending).
