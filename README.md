# Arnstadt-WCB

Arnstadt-WCB is the write-combining buffer of a CXL memory-semantic SSD
controller, in ASAP7 at 900 MHz. Host stores of 64-byte lines arrive on the
west edge at one per cycle (57.6 GB/s) and are combined in a 40-entry store
buffer, promoted into sixteen 4 KiB hot pages, or packed into 4 KiB sectors,
and everything leaves on the east edge one line per cycle. Read probes from
the west get a hit line with its byte mask, or a miss request sent east. The
block holds 22 SRAM macros and is implemented flat as one level, `wcb`; the
revision with the two late changes will be `wcb_eco`.

![Cell density after placement, run channels](runs/place.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
integration notes in [doc/integration.rst](doc/integration.rst).

**Status: not signed off.** The design is placed, not yet routed, and no
whole sign-off run has been made. The table below gives each target against
what has been measured so far.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Store rate | at least 57.6 GB/s | 57.606 GB/s | bench `test=workload`, `aa12289` | met in RTL simulation |
| Probe latency, no contention | at most 8 cycles | 7 cycles | bench, every run that prints it, `aa12289` | met in RTL simulation |
| Bench runs | all pass | 12 of 12, 9.2 s together | `signoff run --only bench`, `81153c6` | met |
| Core clock at SS, 5% OCV, 30 ps | 1.111 ns, no negative slack | WNS −3.1 ps after the clock tree and repair, wires estimated | `cts-7`, [runs/](runs/README.rst) | open: not routed |
| Placed timing at the trial netlist | WNS no worse than −55 ps | −3.6 ps | `channels`, `b5d56ed` | met |
| Global route | no overflow | 14,175 gcells (280 with a 10% reserve on M6 and M7) | `channels`, `reserve-10` | open |
| Outline | 2.5:1, 46% at the floorplan | 511.1 by 205.2 um (2.49:1), 45.84% | `rtl40` | met |
| Placed cells | about 50,000 (plan) | 120,442 placed, 133,109 with the clock tree and 13,746 hold buffers | `channels`, `cts-7` | planned size corrected to about 125,000 before the tree, see the specification's size budget |
| SLVT share | at most 35% of cells | 6.8% | `rtl40` | met at placement |
| Equivalence, placed netlist against RTL | proved | passed, 78 s | `rtl40`, [runs/equivalence.rst](runs/equivalence.rst) | met |
| Scan chains | 16 on `clk`, 1 on `hclk`, each shifts | 17 chains shift, lengths checked | `make scan-shift` on the netlist of `d7de627` | met on an older netlist |
| Reset in four states | no control output unknown | none unknown | `make xcheck` on `aa12289` | met |
| Hold at FF | no negative slack | +10.0 ps after repair, wires estimated | `cts-7` | met before routing, not signed off |
| Static IR drop | at most 3% per rail | not run | | open |
| DRC, LVS, antennas | clean | not run | | open |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20; the one survivor is equivalent to the design by reasoning, and its proof timed out | `signoff run --only bench,mutants`, `81153c6` | met |
| Coverage | 90% of lines and branches | not run | | open, from RTL freeze |

Open items stand in [signoff/pending](signoff/pending), each with its figure
and cause.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/wcb.toml --only lock,design,bench,mutants`, the
flow through global placement with its checks (unconstrained endpoints,
unmatched constraints, illegal macros, unconnected supplies), the
equivalence of the placed netlist with the RTL, the early sign-off on the
placed DEF, and the floorplan and scan checks, and ends with a line
`N passed, N failed`.

Other targets: `make synth`, `floorplan`, `place`, `groute` (trial global
route), `equivalence`, `check-floorplan`, `scan-shift`, `xcheck`, and
`model` (the Murphi models, outside CI). Each stage saves its database and is
redone only when the content of its inputs changes.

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
