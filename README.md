# Arnstadt-WCB

Arnstadt-WCB is the write-combining buffer of a CXL memory-semantic SSD
controller, in ASAP7 at 900 MHz. Host stores of 64-byte lines arrive on the
west edge at one per cycle (57.6 GB/s) and are combined in a 40-entry store
buffer, promoted into sixteen 4 KiB hot pages, or packed into 4 KiB sectors,
and everything leaves on the east edge one line per cycle. Read probes from
the west get a hit line with its byte mask, or a miss request sent east. The
block holds 22 SRAM macros and is implemented flat as one level, `wcb`; the
revision with the two late changes will be `wcb_eco`.

![Routed layout of run route-9 (rebuilt), cell density under the SRAM rows, pin channels and the band; ports on the west, north and east edges](runs/route.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
integration notes in [doc/integration.rst](doc/integration.rst).

**Status: SIGNOFF PASS, not yet signed off.** The whole sign-off run
`signoff-5` on the layout of run `route-9` (picture above;
[runs/signoff-5.rst](runs/signoff-5.rst)) gives SIGNOFF PASS: all 28 checks
pass, among them bench, gatesim, coverage, mutants, equivalence, crossings,
slack in both modes at every corner (setup +15.3 ps at SS, hold +3.0 ps at
FF), electrical, clocks, power, static IR drop (VSS 1.35%, VDD 1.15%), DRC,
LVS, routing, exceptions and sdc. The project's own checks pass but one: the
clock spread of the `clk` registers is 77.5 ps against the 60 ps that
`check-clock` allows. The global route still overflows by one track in 18
routing cells (run `route-8`, whose route `route-9` keeps), which detailed
routing completes without a marker. Both stand in
[signoff/pending](signoff/pending), so the block is not signed off.

**RTL freeze.** The RTL was frozen at commit `711644a`. Commit `7e2ccdc`
changed it after the freeze, so that the egress reads no entry past the end of
its six-entry arrays and equivalence runs with the reference's unknown values
free (see the specification's RTL freeze section). The sign-off run
`signoff-5` and the layout `route-9` are of the RTL before that change, and
the four RVT XOR and XNOR cells without an FF arc are now kept out of the
netlist. No whole sign-off of the present RTL and netlist has been run yet:
CI trial `ci12` ran the function checks, the flow to placement (WNS −15.4 ps
in trial `ci11` of the same RTL) and equivalence on it.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Store rate | at least 57.6 GB/s | 57.606 GB/s | `signoff-5` bench | met in RTL simulation |
| Probe latency, no contention | at most 8 cycles | 7 cycles | `signoff-5` bench | met in RTL simulation |
| Bench runs, and on both netlists | all pass | 16 of 16 items; gatesim 24 of 24 items | `signoff-5` | met |
| Coverage | 90% of lines and branches | 100% of lines and branches, three unreachable arms excluded with their reasons | `signoff-5` | met |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20; the survivor is proved equivalent by `make mutant-proof` (doc/verification.rst) | `signoff-5` | met |
| Equivalence, final netlist | proved against synthesis and RTL | both pass | `signoff-5` | met |
| Core clock at SS, 5% OCV, 30 ps | 1.111 ns, no negative slack | WNS +15.3 ps (`func`), +680.1 ps (`shift`) | `signoff-5`, layout of `0d4f586` | met |
| Hold at FF | no negative slack | +3.0 ps (`func` and `shift`) | `signoff-5` | met |
| Placed timing at the trial netlist | WNS no worse than −55 ps | +44.8 ps | placement of `route-8` | met |
| Global route | no overflow | 18 gcells after repair (19 before) | `route-8`, [runs/route.rst](runs/route.rst) | open; 7 in trial `t10` |
| Detailed route | no marker, open or short | none | `signoff-5` routing | met |
| DRC | no rule beyond a stock block's | none judged broken, 219 windows | `signoff-5` | met |
| LVS | clean | clean (metal traced to every pin) | `signoff-5` | met |
| Static IR drop | at most 3% per rail | VDD 1.15%, VSS 1.35% | `signoff-5` | met (was 3.26% in `signoff-3`) |
| Port buffers | a buffer at each switching port | every port | `signoff-5` electrical | met |
| Constraints | every exception matches a path | 11 exceptions, all match | `signoff-5` exceptions | met |
| Power at TT, `workload` | figure only | 220.33 mW | `signoff-5` | measured |
| Outline | 2.5:1, 46% at the floorplan | core 513.2 by 205.2 um (2.50:1), 45.83% | `check-floorplan`, `route-9` | met |
| Placed cells | about 50,000 (plan) | 122,861 placed, 133,042 routed | `check-cells`, `route-9` | planned size corrected to 125,000, see the specification's size budget |
| SLVT share | at most 35% of cells | 10.3% routed | `check-cells`, `route-9` | met |
| Clock insertion at SS | registers within 60 ps | registers 445.5 to 523.0 ps (77.5 ps), SRAMs 455.0 to 527.8 ps | `check-clock`, `route-9` | open |
| Scan chains | 16 on `clk`, 1 on `hclk`, each shifts | 17 chains shift on the routed netlist | `scan-shift-final`, `route-9` | met |
| Reset in four states | no control output unknown | none unknown | `make xcheck`, `signoff-5` | met |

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
database), `hold` (delay buffers on short paths), `finish` (fill); the routed stages
report their timing on OpenROAD's extraction of their database, `gds`, `picture-route`, `equivalence`,
`check-floorplan`, `check-cells`, `check-clock`, `scan-shift`,
`scan-shift-final`, `xcheck`, `views` (the hand-off views of
[doc/integration.rst](doc/integration.rst), `LAYOUT=build/wcb_eco` for the ECO
revision), `check-views`, and `model` (the Murphi models, outside CI).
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
