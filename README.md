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
figure and the run that produced it. Sign-off figures come from a whole
`signoff run`; run records are in [runs/](runs/runs.rst).

| Target | Limit | Router tile | Fabric top |
|---|---|---|---|
| Fabric clock at SS, 0.63 V, 100 C, 5% OCV | 740.7 ps, setup slack >= 0 | +27.4 ps (tile run 07, sign-off) | +33.0 ps (fabric run 08, sign-off); +24.7 ps flat across both levels |
| Hold at SS and FF | >= 0 | +9.4 ps at FF (tile run 07, sign-off) | +6.8 ps at FF (fabric run 08, sign-off); +8.3 ps flat |
| Placed instances | about 40,000 per tile, 25,000 top | 40,753 (tile run 06) | 27,887 synthesized cells; 1,243,916 final instances with taps and fill (fabric run 08) |
| SLVT share of instances | <= 32% | 16.2% placed (tile run 03) | 1.7% placed (fabric run 05 placement, own check) |
| Static IR drop per rail at virus power | tile 0.7%, top 1.7% | 0.584% VDD, 0.682% VSS (tile run 07); copies under the fabric virus 0.500 to 0.552% VDD, 0.583 to 0.644% VSS (fabric run 08, own per-copy check) | 6.29% VDD, 6.12% VSS (fabric run 08, sign-off), not met |
| Router bandwidth | >= 855 Gb/s | 864.0 Gb/s (router bench `peak`) | |
| Congestion reaction | <= 6 cycles | 2 cycles (router bench `sideband`) | |
| Hop latency, zero load | <= 6 cycles | | 6 cycles (fabric bench, sign-off run 08) |
| Power virus, accepted injection rate | reported | | 0.581 to 0.596 flit per cycle (fabric bench, sign-off run 08) |
| Power at the virus, TT | reported | 25.2 mW (router workload, tile run 07) | 247.5 mW (fabric run 08) |
| Layers | tile M1-M6, top M1-M7, M8/M9 power | M1-M6 (tile run 07) | M1-M7 signals, M8/M9 grid only (fabric run 08) |
| Plain channels between tiles | <= 12 um | | 11.88 um (site table) |
| Tile starting utilization | 62% | 61.84% (tile run 03) | |
| Line and branch coverage | >= 90% | 100% and 99.05% (tile run 07) | 99.66% and 98.58% (fabric run 08) |

## Status

The router tile is signed off: a whole `signoff run signoff/cnoc_tile.toml`
gave SIGNOFF PASS with its feed points at the top's M7 straps, and its
figures are recorded in `runs/signoff.csv` (tile run 07).

The fabric is not signed off. It reaches GDS at full size with the eight
tile GDS merged, routes with no router violation and meets timing in both
modes at SS and FF (fabric run 08). A whole `signoff run
signoff/cnoc_fabric.toml` on that layout passed 26 checks, LVS among them,
and failed three, each listed with its figure and cause in
`signoff/pending`:

* static IR drop under the virus is 6.29% on VDD and 6.12% on VSS against
  1.7%, with hot spots at local 4's fence in the west margin and at the strip
  corner;
* the routing check finds 622 rule faults between the top's wires and the
  tile abstract, because the top is routed against a copy of the abstract
  with slots cut beside the pins;
* DRC finds 10 V4 spacing markers just inside the tiles' edges, where the
  top's vias onto the pins meet the tile's own vias.

The project's own scripts pass on both levels' final netlists: flat timing
across the hierarchy at SS and FF in both modes, scan shift through every
chain, the four-state reset check, and the per-copy IR table.

The RTL is frozen at commit `5055176`, the last change to `rtl/`. No run of
this pass called for an RTL change. Later RTL changes need a reason from a
report, a review or a failing test. Coverage of both levels' benches is part
of CI.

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
| `make signoff` | rebuilds every level to GDS and runs `signoff run` on the tile, then the top, then the project's own checks and the per-copy IR table |
| `make sim-tile`, `make sim-fabric` | the router and fabric benches |
| `make own-checks` | scan shift through every chain and the four-state reset check |
| `make model` | the Murphi models of the link protocol (outside CI) |

`make ci` ran in 36 minutes from a clean clone at 8 threads, against an aim
of 30, and its fabric flow gave the same final netlist as fabric run 08.
Known misses that `signoff` reports are listed with their figures in
[signoff/pending](signoff/pending).
