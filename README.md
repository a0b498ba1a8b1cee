# Arnstadt-WCB

Arnstadt-WCB is the write-combining buffer of a CXL memory-semantic SSD
controller, in ASAP7 at 900 MHz. Host stores of 64-byte lines arrive on the
west edge at one per cycle (57.6 GB/s) and are combined in a 40-entry store
buffer, promoted into sixteen 4 KiB hot pages, or packed into 4 KiB sectors,
and everything leaves on the east edge one line per cycle. Read probes from
the west get a hit line with its byte mask, or a miss request sent east. The
block holds 22 SRAM macros and is implemented flat as one level, `wcb`; the
revision with the two late changes will be `wcb_eco`.

![Signal wires on M5 to M7 of run route-8](runs/route.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
integration notes in [doc/integration.rst](doc/integration.rst).

**Status: not signed off (SIGNOFF OPEN).** The block is routed and streamed
to GDS. The whole sign-off run `signoff-3` on the layout of run `route-7`
([runs/signoff-3.rst](runs/signoff-3.rst)) passes 27 checks, among them
bench, gatesim, coverage, mutants, equivalence, crossings, slack in both modes
at every corner, electrical, clocks, power, DRC, LVS, routing, exceptions and
sdc, and leaves one item open: the static IR drop of the regfiles' ground,
3.26% against 3% (the supply passes at 2.51%). The project's own checks pass
but for the clock spread (87.8 ps against 60 ps), and the global route still
overflows (102 routing cells in run `route-5`, whose route `route-7` keeps);
both are open items. The flow now builds run `route-8` (picture above), with
a narrower packer channel and M7 straps over the regfiles and the remap SRAM
([runs/route.rst](runs/route.rst)); its whole sign-off is the next record.

**RTL freeze.** The RTL is frozen at commit `711644a`. A later change needs a
reason from a report, a review or a failing test.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Store rate | at least 57.6 GB/s | 57.606 GB/s | `signoff-3` bench | met in RTL simulation |
| Probe latency, no contention | at most 8 cycles | 7 cycles | `signoff-3` bench | met in RTL simulation |
| Bench runs, and on both netlists | all pass | 16 of 16 items; gatesim 24 of 24 items | `signoff-3` | met |
| Coverage | 90% of lines and branches | 100% (1,162 lines) and 100% (436 branches), three unreachable arms excluded with their reasons | `signoff-3` | met |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20; the survivor is equivalent by reasoning, its proof unfinished (doc/verification.rst) | `signoff-3` | met |
| Equivalence, final netlist | proved against synthesis and RTL | both pass | `signoff-3` | met |
| Core clock at SS, 5% OCV, 30 ps | 1.111 ns, no negative slack | WNS +5.3 ps (`func`), +612.7 ps (`shift`) | `signoff-3`, layout of `73afbb4` | met |
| Hold at FF | no negative slack | +2.8 ps (`func` and `shift`) | `signoff-3` | met |
| Placed timing at the trial netlist | WNS no worse than −55 ps | +61.6 ps | placement of `route-5` | met |
| Global route | no overflow | 102 gcells after repair (100 before) | `route-5`, [runs/route.rst](runs/route.rst) | open; 7 in trial `t10` |
| Detailed route | no marker, open or short | none | `signoff-3` routing | met |
| DRC | no rule beyond a stock block's | none judged broken, 219 windows | `signoff-3` | met |
| LVS | clean | clean (metal traced to every pin) | `signoff-3` | met |
| Static IR drop | at most 3% per rail | VDD 2.51%, VSS 3.26% | `signoff-3` | open (was 5.20% in `signoff-1`) |
| Port buffers | a buffer at each switching port | every port | `signoff-3` electrical | met |
| Constraints | every exception matches a path | 11 exceptions, all match | `signoff-3` exceptions | met |
| Power at TT, `workload` | figure only | 220.88 mW | `signoff-3` | measured |
| Outline | 2.5:1, 46% at the floorplan | 511.1 by 205.2 um, 45.84% | `check-floorplan`, `route-7` | met |
| Placed cells | about 50,000 (plan) | 124,135 placed, 139,043 routed | `check-cells`, `route-7` | planned size corrected to 125,000, see the specification's size budget |
| SLVT share | at most 35% of cells | 13.5% routed | `check-cells`, `route-7` | met |
| Clock insertion at SS | registers within 60 ps | registers 485.9 to 573.7 ps (87.8 ps), SRAMs 523.8 to 573.5 ps | `check-clock`, `route-7` | open |
| Scan chains | 16 on `clk`, 1 on `hclk`, each shifts | 17 chains shift on the routed netlist | `scan-shift-final`, `route-7` | met |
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
route), `cts`, `global-route`, `route`, `eco` (port buffers, clock delay at
late input registers and delay at SRAM inputs short of hold, on the routed
database), `hold` (delay buffers on short paths, timed on OpenROAD's extraction
of the routed database), `finish` (fill), `gds`, `picture-route`, `equivalence`,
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
pictures and extracts the routed database for the hold stage, and Verilator
runs the bench for sign-off. The ASAP7 kit and its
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
