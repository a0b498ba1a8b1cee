# Arnstadt-WCB

Arnstadt-WCB is the write-combining buffer of a CXL memory-semantic SSD
controller, in ASAP7 at 900 MHz. Host stores of 64-byte lines arrive on the
west edge at one per cycle (57.6 GB/s) and are combined in a 40-entry store
buffer, promoted into sixteen 4 KiB hot pages, or packed into 4 KiB sectors,
and everything leaves on the east edge one line per cycle. Read probes from
the west get a hit line with its byte mask, or a miss request sent east. The
block holds 22 SRAM macros and is implemented flat as one level, `wcb`; the
revision with the two late changes will be `wcb_eco`.

![Signal wires on M5 to M7 of run route-6](runs/route.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
integration notes in [doc/integration.rst](doc/integration.rst).

**Status: not signed off.** The block is routed and streamed to GDS, and one
whole sign-off run has been made on it (run `signoff-1` on the layout of run
`route-2`, [runs/signoff-1.rst](runs/signoff-1.rst)). It ended in SIGNOFF FAIL:
23 checks passed, and five failed, on two DRC rules in the power grid's upper
vias, the static IR drop of the regfiles' ground, 36 ports without a buffer,
hold in the `shift` mode on the crossings, and two shift exceptions that
matched no path. Commits `feb0772` and `f96bc07` answer
each of them, and the layout of that flow (run `route-3`) routes clean, but it
has not had a whole sign-off run yet. On it, run `signoff-r3` (parasitics,
slack and electrical only) passes the port buffers and shift hold, but finds
a new setup miss of 12.1 ps at SS from `mq_ready` through the port buffer
that the ECO stage adds.

**RTL freeze.** The RTL is frozen at commit `711644a`. A later change needs a
reason from a report, a review or a failing test.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Store rate | at least 57.6 GB/s | 57.606 GB/s | `signoff-1` bench, `cdc0479` | met in RTL simulation |
| Probe latency, no contention | at most 8 cycles | 7 cycles | `signoff-1` bench, `cdc0479` | met in RTL simulation |
| Bench runs, and on both netlists | all pass | 12 of 12; gatesim 24 of 24 items | `signoff-1` | met |
| Coverage | 90% of lines and branches | 100% and 100%, three unreachable arms excluded with their reasons | `signoff-1` | met |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20 | `signoff-1` | met |
| Equivalence, final netlist | proved against synthesis and RTL | both pass (59 of 81,771 RTL points on random cycles) | `signoff-1` | met |
| Core clock at SS, 5% OCV, 30 ps | 1.111 ns, no negative slack | WNS +6.3 ps (`func`), +889 ps (`shift`) | `signoff-1`, layout `bf3a1ea` | met |
| Hold at FF | no negative slack | +1.7 ps (`func`); −151.6 ps (`shift`, crossings) | `signoff-1` | met on `route-3` (`signoff-r3`) |
| Timing of `route-3` | no negative slack | setup −12.1 ps at SS (`func`, `mq_ready`, 3 ends); hold +5.2 ps at FF (`func`), +16.2 ps at SS (`shift`) | `signoff-r3`, `f96bc07` | open |
| Placed timing at the trial netlist | WNS no worse than −55 ps | +32.6 ps | placement of `route-2` | met |
| Global route | no overflow | 258 gcells (220 in `route-3`) | `route-2`, [runs/route.rst](runs/route.rst) | open |
| Detailed route | no marker, open or short | none | `signoff-1` routing | met |
| DRC | no rule beyond a stock block's | M7.W.2 (34), V6.S.1-2-3 (43,982) | `signoff-1` | open: grid changed in `feb0772` |
| LVS | clean | clean (metal traced to every pin) | `signoff-1` | met |
| Static IR drop | at most 3% per rail | VDD 2.31%, VSS 5.20% | `signoff-1` | open: SRAM straps doubled in `feb0772` |
| Port buffers | a buffer at each switching port | 36 ports without one; none on `route-3` | `signoff-1`, `signoff-r3` | met on `route-3` |
| Constraints | every exception matches a path | 2 of 15 shift exceptions matched none; removed in `f96bc07`, after which the early sign-off passes exceptions | `signoff-1`, early run | met |
| Power at TT, `workload` | figure only | 219.75 mW | `signoff-1` | measured |
| Outline | 2.5:1, 46% at the floorplan | 511.1 by 205.2 um, 45.84% | `check-floorplan`, `route-2` | met |
| Placed cells | about 50,000 (plan) | 124,291 placed, 134,734 routed | `check-cells`, `route-2` | planned size corrected to 125,000, see the specification's size budget |
| SLVT share | at most 35% of cells | 12.8% routed | `check-cells`, `route-2` | met |
| Clock insertion at SS | registers within 60 ps | registers 444.7 to 509.1 ps (64.4 ps), SRAMs 456.4 to 502.0 ps | `check-clock`, `route-2` | open |
| Scan chains | 16 on `clk`, 1 on `hclk`, each shifts | 17 chains shift on the routed netlist | `scan-shift-final`, `route-2` | met |
| Reset in four states | no control output unknown | none unknown | `make xcheck`, CI run `ci4` | met |

Open items stand in [signoff/pending](signoff/pending), each with its figure
and cause. The SRAM views are typical only, so every slack, power and drop
figure through them is an estimate.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/wcb.toml --only lock,design,bench,coverage,mutants`, the
flow through global placement with its checks (unconstrained endpoints,
unmatched constraints, illegal macros, unconnected supplies), the
equivalence of the placed netlist with the RTL, the early sign-off on the
placed DEF, and the floorplan and scan checks, and ends with a line
`N passed, N failed`.

Other targets: `make synth`, `floorplan`, `place`, `groute` (trial global
route), `cts`, `global-route`, `route`, `eco` (port buffers on the routed
database), `finish` (fill), `gds`, `picture-route`, `equivalence`,
`check-floorplan`, `check-cells`, `check-clock`, `scan-shift`,
`scan-shift-final`, `xcheck`, and `model` (the Murphi models, outside CI).
Each stage saves its database and is redone only when the content of its
inputs changes. `make signoff` builds the block from a clean checkout to GDS
and runs the sign-off command and the project's own checks, outside CI.

## Tools

The project needs the installed sign-off command `signoff`, which judges
every check; the project writes none of its checks. Synthesis, layout,
simulation and equivalence run on the tools that [tools/](tools/README.rst)
names, with their versions and the step each runs. OpenROAD draws the
pictures, and Verilator runs the bench for sign-off. The ASAP7 kit and its
platform files are read where they are installed; none is copied here.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | simulation models of the four SRAM macros, from their Liberty and LEF pins |
| `tb/`, `model/` | the self-checking testbench, its reference model, and the Murphi models |
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | floorplan, power grid, scan, placement and later stages |
| `scripts/`, `tests/` | the project's own checks and their bad inputs |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface, unit interfaces, models, verification, design review, integration |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools |
