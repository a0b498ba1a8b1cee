# Arnstadt-WCB

Arnstadt-WCB is the write-combining buffer of a CXL memory-semantic SSD
controller, in ASAP7 at 900 MHz. Host stores of 64-byte lines arrive on the
west edge at one per cycle (57.6 GB/s) and are combined in a 40-entry store
buffer, promoted into sixteen 4 KiB hot pages, or packed into 4 KiB sectors,
and everything leaves on the east edge one line per cycle. Read probes from
the west get a hit line with its byte mask, or a miss request sent east. The
block holds 22 SRAM macros and is implemented flat as one level, `wcb`; the
revision with the two late changes is `wcb_eco`.

![Routed layout of run route-10: cell density under the SRAM rows, the pin channels and the band, and the port edges marked on the west, north and east](runs/route.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
integration notes in [doc/integration.rst](doc/integration.rst).

**Status of `wcb`: SIGNOFF PASS, not signed off.** The whole sign-off run
`signoff-7` ([runs/signoff-7.rst](runs/signoff-7.rst)) at commit `622eeb0`,
on the layout of run `route-11`, gives SIGNOFF PASS: all 28 checks pass,
among them bench, gatesim, coverage, mutants, equivalence, crossings, slack in
both modes at every corner (setup +10.2 ps at SS, hold +3.6 ps at FF),
electrical, clocks, power, static IR drop, DRC, LVS and routing. The project's
own checks pass but one: the `clk` registers' clock arrivals spread 62.5 ps
against the 60 ps that `check-clock` allows. The global route overflows by
one track in 18 routing cells, which detailed routing completes without a
marker. Both stand in [signoff/pending](signoff/pending), so the block is not
signed off. The picture is of `route-10`, whose layout `route-11` keeps up to
its ECO stage.

**Status of `wcb_eco`: not signed off.** The two late changes, the
allocation hold and the promotion fence, are patches in [eco/](eco) and two
scripted stages on the routed database of `route-11`
([runs/change-3.rst](runs/change-3.rst)). Together they add 223 cells,
remove 2 and shift 3 by one or two sites, and the scan shift passes through
all 17 chains. The whole sign-off run `signoff-eco-3`, on the layout of
`change-2`, gave SIGNOFF OPEN with 28 checks passing and setup at SS short by
71.6 ps on the allocation hold's lookup. The layout change of `change-3`
carries the lookup on an inverter chain and folds the hold into the gates
ahead of the head registers' clock gate (the design review's DR-33), and
sign-off run `signoff-eco-5` (slack alone) passes all 36 slack items on it,
with setup +1.8 ps at SS and hold +3.5 ps at FF. `make equivalence-eco`
proves the ECO netlist equal to the patched RTL with the reference's unknown
values free.

**RTL freeze.** The RTL was frozen at commit `711644a`. Two changes followed
it, each for a finding of the design review, and the specification's RTL
freeze section gives their reasons: commit `7e2ccdc` reads no entry past the
end of the egress's six-entry arrays, and commit `63c0a17` gives the promotion
controller's registers plain next values, so that equivalence runs with the
reference's unknown values free. `make promotion-proof` proves the rewritten
controller equal to the frozen one.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Store rate | at least 57.6 GB/s | 57.606 GB/s | `signoff-7` bench | met in RTL simulation |
| Probe latency, no contention | at most 8 cycles | 7 cycles | `signoff-7` bench | met in RTL simulation |
| Bench runs, and on both netlists | all pass | 16 of 16 items; gatesim 24 of 24 items | `signoff-7` | met |
| Coverage | 90% of lines and branches | 100% of 1,169 lines and 440 branches, three unreachable arms excluded with their reasons | `signoff-7` | met |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20; the survivor is proved equivalent by `make mutant-proof` (doc/verification.rst) | `signoff-7` | met |
| Equivalence, final netlist | proved against synthesis and RTL | both pass | `signoff-7` | met |
| Core clock at SS, 5% OCV, 30 ps | 1.111 ns, no negative slack | WNS +10.2 ps (`func`), +681.9 ps (`shift`) | `signoff-7`, layout of `007f4d1` | met |
| Hold at FF | no negative slack | +3.6 ps (`func` and `shift`) | `signoff-7` | met |
| Port registers at SS | within 5% of the period of the mean arrival | 39.8 ps, against 55.5 ps | `signoff-7` clocks | met (63.3 ps in `signoff-6`) |
| Placed timing at the trial netlist | WNS no worse than −55 ps | +54.4 ps | placement of `route-10` | met |
| Global route | no overflow | 18 gcells after repair (5 before) | `route-10`, [runs/route.rst](runs/route.rst) | open |
| Detailed route | no marker, open or short | none | `signoff-7` routing | met |
| DRC | no rule beyond a stock block's | none judged broken, 219 windows | `signoff-7` | met |
| LVS | clean | clean (metal traced to every pin) | `signoff-7` | met |
| Static IR drop | at most 3% per rail | VDD 1.10%, VSS 1.46% | `signoff-7` | met |
| Port buffers | a buffer at each switching port | every port | `signoff-7` electrical | met |
| Constraints | every exception matches a path | 11 exceptions, all match | `signoff-7` exceptions | met |
| Power at TT, `workload` | figure only | 222 mW | `signoff-7` | measured |
| Outline | 2.5:1, 46% at the floorplan, die at most 109,000 um2 | core 511.9 by 205.2 um, 45.86%; die 108,163 um2 | `check-floorplan`, `signoff-7` goals, `route-10` | met |
| Placed cells | about 50,000 (plan) | 120,273 placed, 134,077 routed | `check-cells`, `route-10` | planned size corrected to 125,000, see the specification's size budget |
| SLVT share | at most 35% of cells | 13.4% routed | `check-cells`, `route-10` | met |
| Clock insertion at SS | registers within 60 ps | registers 424.8 to 487.3 ps (62.5 ps), SRAMs 422.8 to 475.4 ps | `check-clock`, `route-10` | open, [runs/clock-tree.rst](runs/clock-tree.rst) |
| Scan chains | 16 on `clk`, 1 on `hclk`, each shifts | 17 chains, 1,662 shifts | `scan-shift-final`, `route-11` | met |
| Reset in four states | no control output unknown | none unknown | `make xcheck`, `signoff-7` | met |

Targets of `wcb_eco` (the limits of `wcb` with the same figures, and the
late changes' own):

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Store rate with the hold | at least 57.6 GB/s | 57.606 GB/s | `signoff-eco-3` bench | met in RTL simulation |
| Bench runs with the ECO cases | all pass | 16 of 16 items; gatesim 24 of 24 items | `signoff-eco-3` | met |
| Cells added, instances moved | at most 300, at most 1% | 223 added, 3 moved, 2 removed (0.004%) | `check-eco-size`, `change-3` | met |
| Frozen base | ports, clock tree, placement, pins and outline kept | all kept; three cells shifted by one or two sites in legalization and two replaced by the hold's gates, listed with their reason | `signoff-eco-4` frozen, layout of `change-3` | met |
| Equivalence with the patched RTL | proved | equiv and rtl pass on `change-2`; the equivalence tool proves `change-3` with the reference's x free | `signoff-eco-3` equiv and rtl; `make equivalence-eco`, `change-3` | met |
| Core clock at SS | no negative slack | WNS +1.8 ps at SS (`func`) | `signoff-eco-5`, layout of `change-3` | met |
| Hold at FF | no negative slack | +3.5 ps (`func`) | `signoff-eco-5` | met |
| Scan chains | each shifts, new flops in chains | 17 chains, 1,662 shifts | `scan-shift-eco`, `change-3` | met |
| DRC, LVS, IR drop, routing | as for `wcb` | DRC, LVS, IR drop and routing pass on the layout of `change-2` | `signoff-eco-3` | met on `change-2`, not yet run on `change-3` |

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
placed DEF, and the floorplan and scan checks. For the ECO revision it
applies the patches, runs `signoff run signoff/wcb_eco.toml --only
lock,design,bench` and the early sign-off on the patched synthesis. It also
runs the bad inputs of the project's checks, the promotion controller's proof
and the four-state reset check, and ends with a line `N passed, N failed`.

Other targets: `make synth`, `floorplan`, `place`, `groute` (trial global
route), `cts`, `global-route`, `route`, `eco` (port buffers, clock delay at
late input registers and delay at SRAM inputs short of hold, on the routed
database), `hold` (delay buffers on short paths), `finish` (fill); the routed stages
report their timing on OpenROAD's extraction of their database, `gds`, `picture-route`, `equivalence`,
`check-floorplan`, `check-cells`, `check-clock`, `scan-shift`,
`scan-shift-final`, `xcheck`, `views` (the hand-off views of
[doc/integration.rst](doc/integration.rst), `LAYOUT=build/wcb_eco` for the ECO
revision), `check-views`, `promotion-proof`, `mutant-proof`, and `model`
(the Murphi models, outside CI). For the ECO revision: `eco-sources` (the
patched copy in `build/wcb_eco/src`), `eco-synth`, `eco-layout` (both
changes on the base's routed database, then fill and GDS),
`equivalence-eco`, `scan-shift-eco` and `check-eco-size`.
Each stage saves its database and is redone only when the content of its
inputs changes. `make signoff` builds the base from a clean checkout to GDS,
runs the sign-off command and the project's own checks on it, then makes the
late changes on its routed database and does the same for `wcb_eco`, outside
CI (`signoff-base` and `signoff-eco` run one revision each).

**Release.** No release has been made. `signoff run --release` bars every
open item, and both revisions have items in
[signoff/pending](signoff/pending), so the release 1.0 waits on them.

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
| `flow/` | floorplan, power grid, scan, placement, later stages, and the late changes' layout stages |
| `eco/` | the two late changes as patches of the RTL, documents and bench, applied by `make eco-sources` |
| `scripts/`, `tests/` | the project's own checks and their bad inputs |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface, unit interfaces, models, verification, design review, integration |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools |
