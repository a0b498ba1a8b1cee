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

**Release 1.0** is commit `8eae4e6`. From a clean checkout, `make signoff
RELEASE=1` rebuilt both revisions to GDS, the late changes included, and the
sign-off command's release runs give SIGNOFF PASS on both
([runs/release-1.0.rst](runs/release-1.0.rst)). The project's own checks
pass but `check-clock`, which both revisions share, and two items of the
project's own stay open in [signoff/pending](signoff/pending) with their
figures and causes: the `clk` registers' clock arrivals spread 62.5 ps
against the 60 ps that `check-clock` allows, and the global route overflows
by one track in 18 routing cells, which detailed routing completes without a
marker. The ECO revision's bench of the release left one control mutant
alive, within the sign-off's bar. A case added after the release (commit
`c9d9edf`) catches it.

**Status of `wcb`: SIGNOFF PASS in the release run.** All 29 checks pass,
among them bench, gatesim, coverage, mutants, equivalence, crossings, slack in
both modes at every corner (setup +10.2 ps at SS, hold +3.6 ps at FF),
electrical, clocks, power, static IR drop, DRC, LVS, routing and the record.
The layout is that of run `route-11`, which the release run rebuilt byte for
byte. The picture is of `route-10`, whose layout `route-11` keeps up to its
ECO stage.

**Status of `wcb_eco`: SIGNOFF PASS in the release run.** The two late
changes, the allocation hold and the promotion fence, are patches in
[eco/](eco) and two scripted stages on the routed database of `route-11`
([runs/change-3.rst](runs/change-3.rst)). Together they add 223 cells,
remove 2 and shift 3 by one or two sites, and the scan shift passes through
all 17 chains. All 30 checks of its release run pass, the frozen base among
them. Its bench left one control mutant alive that the base's bench
kills, in the store buffer's age order. The case `hold_age_order`, added after
the release, catches it in sign-off run `m104`
([runs/release-1.0.rst](runs/release-1.0.rst)). The allocation hold's
lookup crosses the core on an inverter chain and is folded into the gates ahead of the head registers'
clock gate, which closed a 71.6 ps miss of run `signoff-eco-3` (the design
review's DR-33), and setup is met by +1.8 ps at SS. `make equivalence-eco`
proves the ECO netlist equal to the patched RTL with the reference's unknown
values free.

**RTL freeze.** The RTL was frozen at commit `711644a`. Two changes followed
it, each for a finding of the design review, and the specification's RTL
freeze section gives their reasons: commit `7e2ccdc` reads no entry past the
end of the egress's six-entry arrays, and commit `63c0a17` gives the promotion
controller's registers plain next values, so that equivalence runs with the
reference's unknown values free. `make promotion-proof` proves the rewritten
controller equal to the frozen one.

All figures of both tables are from run `release-1.0` at commit `8eae4e6`
unless another run is named.

| Target | Specification | Measured | Check | State |
|---|---|---|---|---|
| Store rate | at least 57.6 GB/s | 57.606 GB/s | bench | met in RTL simulation |
| Probe latency, no contention | at most 8 cycles | 7 cycles | bench | met in RTL simulation |
| Bench runs, and on both netlists | all pass | 16 of 16 items; gatesim 24 of 24 items | bench, gatesim | met |
| Coverage | 90% of lines and branches | 100% of 1,169 lines and 440 branches, three unreachable arms excluded with their reasons | coverage | met |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20; the survivor is proved equivalent by `make mutant-proof` (doc/verification.rst) | mutants | met |
| Equivalence, final netlist | proved against synthesis and RTL | both pass | equiv, rtl | met |
| Core clock at SS, 5% OCV, 30 ps | 1.111 ns, no negative slack | WNS +10.2 ps (`func`), +681.9 ps (`shift`) | slack | met |
| Hold at FF | no negative slack | +3.6 ps (`func` and `shift`) | slack | met |
| Port registers at SS | within 5% of the period of the mean arrival | 39.8 ps, against 55.5 ps | clocks | met |
| Placed timing at the trial netlist | WNS no worse than −55 ps | +54.4 ps | placement stage report | met |
| Global route | no overflow | 18 gcells after repair (5 before) | global-route stage report, [runs/route.rst](runs/route.rst) | open |
| Detailed route | no marker, open or short | none | routing | met |
| DRC | no rule beyond a stock block's | none judged broken, 219 windows | drc | met |
| LVS | clean | clean (metal traced to every pin) | lvs | met |
| Static IR drop | at most 3% per rail | worst rail 1.46% (10.2 mV) | ir | met |
| Port buffers | a buffer at each switching port | every port | electrical | met |
| Constraints | every exception matches a path | 11 exceptions, all match | exceptions | met |
| Power at TT, `workload` | figure only | 222 mW | power | measured |
| Outline | 2.5:1, 46% at the floorplan, die at most 109,000 um2 | core 511.9 by 205.2 um, 45.86%; die 108,163 um2 | `check-floorplan`, goals | met |
| Placed cells | about 50,000 (plan) | 120,273 placed, 134,079 routed | `check-cells` | planned size corrected to 125,000, see the specification's size budget |
| SLVT share | at most 35% of cells | 13.4% routed | `check-cells` | met |
| Clock insertion at SS | registers within 60 ps | registers 424.8 to 487.3 ps (62.5 ps), SRAMs 422.8 to 475.4 ps | `check-clock` | open, [runs/clock-tree.rst](runs/clock-tree.rst) |
| Scan chains | 16 on `clk`, 1 on `hclk`, each shifts | 17 chains, 1,662 shifts | `scan-shift-final` | met |
| Reset in four states | no control output unknown | none unknown | `make xcheck` | met |

Targets of `wcb_eco` (the limits of `wcb` with the same figures, and the
late changes' own):

| Target | Specification | Measured | Check | State |
|---|---|---|---|---|
| Store rate with the hold | at least 57.6 GB/s | 57.606 GB/s | bench | met in RTL simulation |
| Bench runs with the ECO cases | all pass | 16 of 16 items; gatesim 24 of 24 items | bench, gatesim | met |
| Coverage | as for `wcb` | 100% of lines and branches | coverage | met |
| Mutants | as for `wcb` | 29 of 30 and 19 of 20 in the release; 49 of 50 with `hold_age_order` (`m104`, commit `c9d9edf`); the survivor is proved equivalent by `make mutant-proof-eco` | mutants | met |
| Cells added, instances moved | at most 300, at most 1% | 223 added, 3 moved, 2 removed (0.004%) | `check-eco-size` | met |
| Frozen base | ports, clock tree, placement, pins and outline kept | all kept; three cells shifted by one or two sites in legalization and two replaced by the hold's gates, listed with their reason | frozen | met |
| Equivalence with the patched RTL | proved | equiv and rtl pass; the equivalence tool proves it with the reference's x free | equiv, rtl, `make equivalence-eco` | met |
| Core clock at SS | no negative slack | WNS +1.8 ps (`func`), +681.9 ps (`shift`) | slack | met |
| Hold at FF | no negative slack | +3.5 ps (`func`) | slack | met |
| Port registers at SS | within 5% of the period of the mean arrival | 39.8 ps, against 55.5 ps | clocks | met |
| Scan chains | each shifts, new flops in chains | 17 chains, 1,662 shifts | `scan-shift-eco` | met |
| DRC, LVS, IR drop, routing | as for `wcb` | DRC and LVS clean, worst rail 1.46% (10.2 mV), no marker | drc, lvs, ir, routing | met |
| Power at TT, `workload` | figure only | 222 mW | power | measured |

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
revision), `check-views` (and `scripts/view_arcs.py`, which reads a view's
port arcs for the integration notes), `promotion-proof`, `mutant-proof`, and `model`
(the Murphi models, outside CI). For the ECO revision: `eco-sources` (the
patched copy in `build/wcb_eco/src`), `eco-synth`, `eco-layout` (both
changes on the base's routed database, then fill and GDS),
`equivalence-eco`, `mutant-proof-eco`, `scan-shift-eco` and `check-eco-size`.
Each stage saves its database and is redone only when the content of its
inputs changes. `make signoff` builds the base from a clean checkout to GDS,
runs the sign-off command, the project's own checks and the hand-off views on
it, then makes the late changes on its routed database and does the same for
`wcb_eco`, outside CI (`signoff-base` and `signoff-eco` run one revision
each). It writes `runs/signoff.csv` through the sign-off command's
`--record`. `make signoff RELEASE=1` runs release runs instead, which bar
every open item and compare the figures with that file.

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
