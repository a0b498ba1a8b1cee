# Arnstadt-WCB

Arnstadt-WCB is the write-combining buffer of a CXL memory-semantic SSD
controller, in ASAP7 at 900 MHz. Host stores of 64-byte lines arrive on the
west edge at one per cycle (57.6 GB/s) and are combined in a 40-entry store
buffer, promoted into sixteen 4 KiB hot pages, or packed into 4 KiB sectors,
and everything leaves on the east edge one line per cycle. Read probes from
the west get a hit line with its byte mask, or a miss request sent east. The
block holds 22 SRAM macros and is implemented flat as one level, `wcb`; the
revision with the two late changes is `wcb_eco`.

![Routed layout of the base on main (run repair-4): cell density under the SRAM rows, the pin channels and the band, and the port edges marked on the west, north and east](runs/repair-4.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
integration notes in [doc/integration.rst](doc/integration.rst).

**Main** holds the repairs of twelve faults found after release 1.1 on the
ECO revision, each in RTL or constraints that both revisions share
([runs/repair-1.rst](runs/repair-1.rst),
[runs/repair-2.rst](runs/repair-2.rst),
[runs/repair-3.rst](runs/repair-3.rst) and
[runs/repair-4.rst](runs/repair-4.rst)): a deadlock of a waiting probe and a
later store to its line, a full line of a hot page packed on a false
slot-search hit and overtaken by its frame's demotion, a second flush write
that ended the flush too early and a flush that never ended under traffic,
a flush written in the last cycle of a running flush that was dropped, the
early sector close with several entries barred, a stale status word after
both resets, the store rate of a stream of new cold lines (53.6 GB/s before,
57.6 after) and of a stream over whole new pages with promotion at its reset
settings (53.9 GB/s before, 57.6 after), the same stream with one store in 2,
4 or 32 rewriting the line stored just before it, through sectors that a
single idle cycle opened and a promotion then closed early (56.8 GB/s before)
and through a promotion whose page's lines filled the store buffer while its
victim was demoted (51.2 GB/s before, 57.6 after), and `scan_en`, which no
sign-off mode timed. Each fault of the
RTL has a test in the bench that fails before its repair and passes on main,
and sign-off's shift mode now times `scan_en`. The bench runs the workload at
the seeds 7 to 18, one in each of its twelve runs. Both revisions were laid
out again from synthesis (run `repair-4`) and signed off with `--record`
(runs `signoff-13` and `signoff-eco-11`). Main is not a release.

**Release 1.1** is commit `db41625`, whose sources and flow are those of
commit `24fa230`. It recovers power and area: RTL,
bench, reference model, function and every limit are those of release 1.0,
and the layout and its flow change ([runs/release-1.1.rst](runs/release-1.1.rst)).
Hold is no longer repaired on estimated clocks before routing, the routed
repairs use delay cells, and the scan chains link their clock leaves from
late to early, so the base's hold cells fell from 10,667 to 3,253 and its
cells from 134,079 to 127,160 ([runs/cell-census.rst](runs/cell-census.rst)).
Its release runs (run `release-1.1`) built both layouts again from a fresh
clone of commit `db41625`, and both revisions gave SIGNOFF PASS in the
sign-off command's release run, the base with 29 checks and the ECO revision
with 30.

**Release 1.0** is commit `8eae4e6` ([runs/release-1.0.rst](runs/release-1.0.rst)).

**Status of `wcb` on main: SIGNOFF PASS in record run `signoff-13`.** 28
checks pass, among them bench, gatesim,
coverage, mutants, equivalence, crossings, slack in both modes at every
corner (setup +18.7 ps at SS, hold +3.1 ps at FF), electrical, clocks,
power, static IR drop, DRC, LVS, routing and every goal, the store rate
among them (57.603 GB/s at the lowest of the twelve seeds, 57.606 on each
of the six parts of `cold_stream`). Two of the project's own targets stay open, so main
is not signed off as a whole; they stand in [signoff/pending](signoff/pending): `check-clock` fails on a `clk`
register spread of 67.7 ps against 60 at the routed stage (the final
report, after the clock delays of the routed-database stage, gives
82.6 ps, which `check-clock` does not read), and the global route leaves 114
gcells of overflow, which detailed routing completes without a marker.

**Status of `wcb_eco` on main: SIGNOFF PASS in record run `signoff-eco-11`.**
29 checks pass, `frozen` and every goal among them, with setup +17.8 ps at
SS and hold +3.1 ps at FF. The two late changes, the allocation hold and the
promotion fence, are patches in [eco/](eco) and scripted stages on the
routed database of the base, followed by a setup stage on extracted wires.
On the base of run `repair-4` they add 226 cells and take three spare flops
and ten spare gates. Legalization shifts two of the base's cells, the
promotion flag beside the fence's gates and a hold buffer that the setup
stage resized, by at most 0.16 um, and both are listed under `[frozen]` with
their reason;
the scan shift passes through all 17 chains. `make equivalence-eco` proves
the ECO netlist equal to the patched RTL with the reference's unknown values
free. `make mutant-proof-eco` proves its store-buffer survivor equivalent (run again on main at commit `a56ee07`, 79 s for the netlist step). The open items of
the base stand for it too. Main is not a release, and no release run was
made of it.

**RTL freeze.** The RTL was frozen at commit `711644a`. Two changes followed
it, each for a finding of the design review, and the specification's RTL
freeze section gives their reasons: commit `7e2ccdc` reads no entry past the
end of the egress's six-entry arrays, and commit `63c0a17` gives the promotion
controller's registers plain next values, so that equivalence runs with the
reference's unknown values free. `make promotion-proof` proves the
controller as rewritten at `63c0a17` equal to the frozen one. The repairs on
main change the RTL again (flush controller, register block, store buffer,
packer, egress and, in round 4, the promotion controller's demotion reads),
each for a fault that its commit and
[runs/repair-1.rst](runs/repair-1.rst), [runs/repair-2.rst](runs/repair-2.rst),
[runs/repair-3.rst](runs/repair-3.rst) or [runs/repair-4.rst](runs/repair-4.rst)
describe. `make promotion-proof` still compares the rewrite of `63c0a17`
with the frozen controller, not the controller on main.

Release 1.0, release 1.1 and main side by side (release 1.0 from run
`release-1.0` at commit `8eae4e6`, release 1.1 from runs `signoff-8`,
`signoff-eco-6` and `release-1.1`, main from runs `repair-4`, `signoff-13`
and `signoff-eco-11`; the power run of main is the workload at seed 16):

| Figure | Release 1.0 | Release 1.1 | Main |
|---|---|---|---|
| Placed cells, final (`wcb`, `wcb_eco`) | 134,079 and 134,300 | 127,160 and 127,458 | 128,933 and 129,157 |
| Hold cells, `wcb` | 10,667 | 3,253 (2,775 `hold*`, 478 at SRAM inputs) | not counted |
| `clk` register arrivals at SS, routed | 424.8 to 487.3 ps, spread 62.5 ps | 422.7 to 484.9 ps, spread 62.2 ps | 438.6 to 506.3 ps, spread 67.7 ps |
| Clock insertion at SS, tree stage | 382.6 to 430.5 ps | 382.2 to 430.6 ps | 407.6 to 458.6 ps |
| Global-route overflow, before and after repair | 5 and 18 gcells | 6 and 14 gcells | 113 and 114 gcells |
| Setup at SS (`wcb`, `wcb_eco`) | +10.2 and +1.8 ps | +7.3 and +2.9 ps | +18.7 and +17.8 ps |
| Hold at FF (`wcb`, `wcb_eco`) | +3.6 and +3.5 ps | +3.3 and +3.3 ps | +3.1 and +3.1 ps |
| Power at TT, `workload` (`wcb`, `wcb_eco`) | 222.0 and 221.9 mW | 219.8 and 219.8 mW | 216.5 and 216.8 mW |

Targets of `wcb` on main (record run `signoff-13` on the layout of run
`repair-4`, unless another run is named):

| Target | Specification | Measured | Check | State |
|---|---|---|---|---|
| Store rate, workload at seeds 7 to 18 | at least 57.6 GB/s in every run | 57.603 to 57.606 GB/s | bench, goals | met |
| Store rate, new cold lines | at least 57.6 GB/s | 57.606 GB/s (`cold_stream`: random masks; whole new pages at the reset settings, with promotion, and the same with one store in 2, 4 or 32 rewriting the line before it; full lines with a packed line in an open sector) | bench, goals | met |
| Probe latency, no contention | at most 8 cycles | 7 cycles | bench | met in RTL simulation |
| Bench runs, and on both netlists | all pass | 16 of 16 items; gatesim 24 of 24 items | bench, gatesim | met |
| Coverage | 90% of lines and branches | 1,204 of 1,204 lines and 455 of 455 branches, three unreachable arms excluded with their reasons | coverage | met |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 20 of 20; the store buffer's survivor is proved equivalent by `make mutant-proof`, and bit 13 of the core's fill timeout inverted has no killing test (cause not found) | mutants | met |
| Equivalence, final netlist | proved against synthesis and RTL | both pass | equiv, rtl | met |
| Core clock at SS, 5% OCV, 30 ps | 1.111 ns, no negative slack | WNS +18.7 ps (`func`, from `ln_ready`), +736.0 ps (`shift`) | slack | met |
| Hold at FF | no negative slack | +3.1 ps (`func` and `shift`) | slack | met |
| `scan_en` in `shift` | timed into every `SE` pin | timed in `shift`; its tree 116.6 to 2,292.3 ps at SS, 1,849 cells (`make report-scan-enable`) | slack | met |
| Port registers at SS | within 5% of the period of the mean arrival | 30.9 ps, against 55.5 ps | clocks | met |
| Placed timing at the trial netlist | WNS no worse than −55 ps | −29.6 ps | placement stage report | met |
| Global route | no overflow | 114 gcells after repair (113 before), 118 edges over the adjusted capacity with free tracks | global-route stage report, [runs/repair-4.rst](runs/repair-4.rst) | open |
| Detailed route | no marker, open or short | none | routing | met |
| DRC | no rule beyond a stock block's | none judged broken, 219 windows | drc | met |
| LVS | clean | clean (metal traced to every pin) | lvs | met |
| Static IR drop | at most 3% per rail | worst rail 1.37% (9.60 mV) | ir | met |
| Port buffers | a buffer at each switching port | every port | electrical | met |
| Constraints | every exception matches a path | 12 exceptions, all match | exceptions | met |
| Power at TT, workload at seed 16 | figure only | 216.5 mW | power | measured |
| Outline | 2.5:1, 46% at the floorplan, die at most 109,000 um2 | core 511.9 by 205.2 um, 45.86%; die 108,163 um2 | `check-floorplan`, goals | met |
| Placed cells | about 50,000 (plan) | 121,807 placed, 128,933 routed | `check-cells` | planned size corrected to 125,000, see the specification's size budget |
| SLVT share | at most 35% of cells | 14.6% routed | `check-cells` | met |
| Clock insertion at SS | registers within 60 ps | registers 438.6 to 506.3 ps (67.7 ps) at the routed stage, 438.6 to 521.2 ps (82.6 ps) in the final report; SRAMs 456.1 to 512.8 ps | `check-clock` | open, [runs/clock-tree.rst](runs/clock-tree.rst) |
| Scan chains | 16 on `clk`, 1 on `hclk`, each shifts | 17 chains, 1,663 shifts | `scan-shift-final` | met |
| Reset in four states | no control output unknown | none unknown | `make xcheck` | met |

Targets of `wcb_eco` on main (the limits of `wcb` with the same figures, and
the late changes' own), from the record run `signoff-eco-11` on the layout of
run `repair-4-eco`:

| Target | Specification | Measured | Check | State |
|---|---|---|---|---|
| Store rate with the hold, workload at seeds 7 to 18 | at least 57.6 GB/s in every run | 57.603 to 57.606 GB/s | bench, goals | met |
| Store rate, new cold lines | at least 57.6 GB/s | 57.606 GB/s on each of the six parts of `cold_stream` | bench, goals | met |
| Bench runs with the ECO cases | all pass | 16 of 16 items; gatesim 24 of 24 items | bench, gatesim | met |
| Coverage | as for `wcb` | 100% of lines and branches (1,208 lines, 455 branches) | coverage | met |
| Mutants | as for `wcb` | 28 of 30 and 20 of 20; the two survivors are the base's store-buffer and fill-timeout mutants | mutants | met |
| Cells added, instances moved | at most 300, at most 1% | 226 added, 0.003% moved or removed, 3 spare flops taken | `check-eco-size` | met |
| Frozen base | ports, clock tree, placement, pins and outline kept | all kept; three spare flops taken, and the two cells that legalization shifts, listed with their reason | frozen | met |
| Equivalence with the patched RTL | proved | equiv and rtl pass; the equivalence tool proves it with the reference's x free | equiv, rtl, `make equivalence-eco` | met |
| Core clock at SS | no negative slack | WNS +17.8 ps (`func`, from `ln_ready`), +735.7 ps (`shift`) | slack | met |
| Hold at FF | no negative slack | +3.1 ps (`func` and `shift`) | slack | met |
| Port registers at SS | within 5% of the period of the mean arrival | 32.4 ps, against 55.5 ps | clocks | met |
| Scan chains | each shifts, new flops in chains | 17 chains, 1,664 shifts | `scan-shift-eco` | met |
| DRC, LVS, IR drop, routing | as for `wcb` | DRC and LVS clean, worst rail 1.37% (9.61 mV), no marker | drc, lvs, ir, routing | met |
| Power at TT, workload at seed 16 | figure only | 216.8 mW | power | measured |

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
registers that late paths reach and delay at SRAM inputs short of hold, on the routed
database), `hold` and `hold-again` (delay buffers on short paths, the second pass for ends that the first pass's own buffers moved), `finish` (fill); the routed stages
report their timing on OpenROAD's extraction of their database, `gds`, `picture-route`, `equivalence`,
`check-floorplan`, `check-cells`, `check-clock`, `report-scan-enable` (the `scan_en` tree at SS and FF), `scan-shift`,
`scan-shift-final`, `xcheck`, `views` (the hand-off views of
[doc/integration.rst](doc/integration.rst), `LAYOUT=build/wcb_eco` for the ECO
revision), `check-views` (and `scripts/view_arcs.py`, which reads a view's
port arcs for the integration notes), `view-probe` (the inputs' setup in
the block beside the views', a probe and not a check), `census` (where the routed base's cells
come from and what its hold cells delay), `promotion-proof`, `mutant-proof`, and `model`
(the Murphi models, outside CI). For the ECO revision: `eco-sources` (the
patched copy in `build/wcb_eco/src`), `eco-synth`, `eco-layout` (both
changes on the base's routed database, a setup stage on extracted wires,
then fill and GDS),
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
