# berbera-bft

`bft` is the hybrid beamforming training solver of a 60 GHz multi-antenna WLAN
modem. During MIMO beam refinement it takes the training fields of four receive
chains, correlates each subfield against the transmit chains' cover codes into
a 4x4 complex channel matrix per sector pair, keeps the 16 pairs with the
largest Frobenius norm, decomposes each with a fixed-point complex Jacobi SVD,
scores the singular values for capacity, and returns the winning pair with its
singular values and vectors. It is one flat block on ASAP7 with 14 SRAM macros
and a 1 GHz core clock (850 MHz up to release 1.1), laid out in a rectangle
with its northeast corner notched out for the front end's rate converter.
Since release 1.3 the layout carries 92 groups of spare cells, and the
released layout is metal revision 1, which adds a `DONE` status bit and an
`ID` revision field by reconnecting spares on the metal layers alone.
Release 1.4 adds the compact derivative `bft_c`: metal revision 1's
function in a die of 20% less area, laid out from settings of its own.
Release 1.5 adds the wide-store derivative `bft_cw`, which puts the compact
derivative's matrix store on two 256x256 macros in the same outline and
with the same pins.

![Wide-store derivative](doc/floorplan_cw.png)

![Compact derivative](doc/floorplan_c.png)

![Floorplan](doc/floorplan.png)

The floorplans above are drawn by `scripts/floorplan_picture.py` from the
final DEF of the release 1.3 base (`make floorplan-picture`), whose cells and
places metal revision 1 keeps, and of the derivatives (`make BLOCK=bft_c
floorplan-picture`, `make BLOCK=bft_cw floorplan-picture`); placed views are
in [runs/layout.png](runs/layout.png), [runs/layout_c.png](runs/layout_c.png)
and [runs/layout_cw.png](runs/layout_cw.png).

## Releases

| Release | Commit | RTL freeze | What it is |
|---|---|---|---|
| 1.5 | `4db8b82` | `036882d`, with the patch series `eco/rev1/` and `eco/cw/` | The wide-store derivative `bft_cw`: the compact derivative with its channel-matrix store on two 256x256 macros, in the compact derivative's outline and with its pins and abstract, signed off beside the three unchanged layouts, whose released results and `bft_cw`'s are held by twelve digests ([runs/release_1_5.rst](runs/release_1_5.rst), [runs/wide_store.rst](runs/wide_store.rst)) |
| 1.4 | `a1bc450` | `036882d`, with the patch series `eco/rev1/` | The compact derivative `bft_c`: metal revision 1's function in a notched die of 201.636 x 169.290 um (34,135 um2 against 42,702), starting utilization 68.93%, signed off as `bft_c` beside the block's two unchanged layouts, whose released results are held by their digests ([runs/release_1_4.rst](runs/release_1_4.rst), [runs/derivative.rst](runs/derivative.rst)) |
| 1.3 | `5f22a2d` | `036882d`, with the patch series `eco/rev1/` | Spare cells and metal revision 1: the base (release 1.2's design with 92 spare groups, frozen by the digest of its final DEF) signed off as `bft`, and metal revision 1 (`STATUS` bit 12 `DONE`, `ID` bits 7:4 `REVISION` = 1) made from 21 spare gates and one spare flop with no cell added, removed, resized or moved, signed off as `bft_rev1` ([runs/release_1_3.rst](runs/release_1_3.rst), [runs/spares.rst](runs/spares.rst)) |
| 1.2 | `542b043` | `036882d` | 1 GHz speed grade: `clk_core` at 1.000 ns with every 1.1 target kept; no RTL change; 40.41 mW at the workload ([runs/release_1_2.rst](runs/release_1_2.rst), [runs/speed.rst](runs/speed.rst)) |
| 1.1 | `20e62d0` | `036882d` | Power recovery: every SRAM macro clock gated in its wrapper, the SVD datapath gated by rotation, 241 register clock gates inferred by synthesis; 39.1 mW at the workload against 67.9 mW ([runs/release_1_1.rst](runs/release_1_1.rst), [runs/power.rst](runs/power.rst)) |
| 1.0 | `1cd0273` | `c4f90cc` | First signed-off release ([runs/release_1_0.rst](runs/release_1_0.rst)) |

Each release builds from a clean checkout of its commit with `make signoff`.
From release 1.3 on, that builds and signs off the base and then metal
revision 1, from release 1.4 on the compact derivative after them, and from
release 1.5 on the wide-store derivative last; releases 1.0 to 1.4 build
as before from their own commits.

## Targets and results

Every measured figure is metal revision 1's (`bft_rev1`), from the release
run of release 1.3: `make signoff`, then `signoff run --release` on
`signoff/bft.toml` and `signoff/bft_rev1.toml`, from a clean checkout of
commit `5f22a2d` with an empty build folder (record
[runs/release_1_3.rst](runs/release_1_3.rst), where the base's own figures
are too). Its figures equal those of the record run of `70d93e3`. Its
layout is unchanged in release 1.4, whose patched testbench counts the
`HDATA` acknowledge in core cycles; under it, metal revision 1 reads
40.65 mW and 4,742 cycles ([runs/release_1_4.rst](runs/release_1_4.rst)). SS is 0.63 V and 100 C; OCV is 5% on
cells and nets and 10% on the macros, whose views are typical only, so paths
through them are estimates.

| Target | Measured | Met |
|---|---|---|
| Core clock 1 GHz at SS with OCV, setup uncertainty 35 ps | worst setup slack +105.0 ps over both modes and all corners (`res_ready` port to the result unit) | yes |
| Hold at SS and FF, uncertainty 8 ps | worst hold slack +6.6 ps (scan shift path in the SVD store, FF) | yes |
| Sample 440 MHz, register 200 MHz, scan shift 100 MHz, all asynchronous | sdc 22 of 22, crossings 7 of 7 (every crossing bounded by one core period, 1.000 ns), clocks 22 of 22 | yes |
| Clock gates timed in both modes at every corner | slack 36 of 36 with the gating checks, 15,088 clock pins; clock-pin slew at most 32.6 ps against 60 ps at TT | yes |
| Scan enable from its port to every scan-enable and clock-gate test-enable pin, within the specification's budget (section 9) | 15,413 pins at SS, TT and FF; worst setup +5,898.2 ps, worst hold +23.5 ps at FF (`scan_enable`) | yes |
| Port budgets (sample 0.9 ns, synchronizer 470 ps, result 520 ps, register 2.5 ns, scan at 30% of each period) | constrained 19 of 19; port-register skew at most 8.2 ps against 50 ps (clk_core, FF) | yes |
| Power at the workload at most 45 mW (TT), at 1 GHz | 40.57 mW (estimate: macro power as stated) | yes |
| SLVT at most 35% of cells | 4.10% (3,418 of 83,368 cells), chosen by the flow's own setup repair | yes |
| Outline fixed at 225.936 x 189.000 um (die area at most 42,702 um2), derived at 53% starting utilization | the frozen outline; 42,702 um2 bounding box; netlist and spares fill 52.81% of the L core after the spare stage, against the 53.5% guard | yes |
| Spare cells, about 1% of the cell area, every register within 30 um of a group | 92 groups, 1,196 cells, 127.4 um2; largest register distance 27.2 um; 1,082 of 1,104 spare gates and flops free after metal revision 1 | yes |
| Metal revision 1 on the metal layers alone | frozen 6 of 6 against the base (`base_layers`, pins, pin order, outline, ports, clock tree: 0 changes); 0 cells added, removed, resized or moved; 61 nets routed again against a bound of 65 | yes |
| Base frozen | the rebuilt base's final DEF equals the recorded digest (`make base-digest`) | yes |
| Signals on M1 to M7, M8 and M9 power only | routing 6 of 6, 0 of 83,621 nets open, 0 router violations | yes |
| DRC (no class beyond a stock block's) and LVS | drc 3 of 3 (deck on 88 of 437 windows), lvs 7 of 7 | yes |
| Static IR drop within 2% per rail | 0.644% VDD (4.51 mV), 0.488% VSS, macro power as stated (estimate) | yes |
| Layer R and C within 10% of extraction, M2 to M7 | worst 2.0%; the 1.1 fit stands | yes |
| 200 worst endpoints within the global-route margin | all 200 within 35 ps, worst -20.3 ps (against the base's stage estimates) | yes |
| Written pre-route margins from measured miscorrelation | placement 80, clock tree 30, global route 35 ps, and the tree's scan enable hold target of 20 ps ([runs/correlation.rst](runs/correlation.rst), sections 9 and 10) | yes |
| Refinement within 6,500 core cycles | 4,743 cycles, 4.74 us at 1 GHz (testbench workload) | yes |
| No sample overflow in the workload | 0 | yes |
| Function: bench, coverage, mutants, gate-level simulation, equivalence | on the patched sources: bench 17 of 17, lines 99.8%, branches 99.4%, mutants 30 of 30 and 18 of 20, gatesim 24 of 24, equiv 6 of 6, rtl 7 of 7 | yes |
| Every pin reachable from its die edge | every pin on its edge in DEF, GDS and abstract (`check-pin-edges`); the revision's abstract equals the base's | yes |
| About 50,000 cells (estimate) | 71,740 cells after synthesis at `TAPS` = 2 (71,862 for the patched RTL) | over |

### Compact derivative

Every figure of the derivative (`bft_c`) is from the release run of release
1.4: `make signoff`, then `signoff run --release` on `signoff/bft.toml`,
`signoff/bft_rev1.toml` and `signoff/bft_c.toml`, from a clean checkout of
commit `a1bc450` with an empty build folder (record
[runs/release_1_4.rst](runs/release_1_4.rst), which also compares it with
metal revision 1). Its figures equal those of the record run of `7c7c99a`. Every target of the block holds at the derivative, whose
limits are the block's with its own bounding box.

| Target | Measured | Met |
|---|---|---|
| Bounding box at most 34,160 um2, the block's notch (75.330 x 75.600 um), H/W 0.84 | 201.636 x 169.290 um, 34,135 um2; starting utilization 68.93% against the specification's 69% (guard 69.5%) | yes |
| Core clock 1 GHz at SS with OCV, setup uncertainty 35 ps | worst setup slack +87.4 ps (`res_ready` port to the result unit) | yes |
| Hold at SS and FF, uncertainty 8 ps | worst hold slack +6.7 ps (scan shift hop, FF) | yes |
| Scan enable to every test-enable pin within its budget | 15,412 pins at SS, TT and FF; worst hold +26.9 ps at FF | yes |
| Port budgets, clocks, crossings, constraints | sdc, clocks, crossings, constrained and exceptions all pass; port-register skew 15.6 ps against 50 ps | yes |
| Power at the workload at most 45 mW (TT) | 40.69 mW (estimate: macro power as stated) | yes |
| SLVT at most 35% of cells | 4.29% (3,593 of 83,833 cells) | yes |
| Spare cells, about 1% of the cell area, every register within 30 um of a group | 90 groups, 1,170 cells, 124.7 um2; largest register distance 27.9 um on the placed layout; every spare's master and place kept to the final layout | yes |
| Signals on M1 to M7, M8 and M9 power only; DRC and LVS | routing 6 of 6, 0 router violations; drc 3 of 3, lvs 7 of 7 | yes |
| Static IR drop within 2% per rail | 0.761% VDD, 0.550% VSS (estimate: macro power as stated) | yes |
| Layer R and C within 10% of extraction, M2 to M7 | worst 2.7%, with the derivative's own fit (the block's read 9.8% low, and 10.9% on another seed) | yes |
| 200 worst endpoints within the global-route margin | all 200 within 35 ps, worst -15.6 ps | yes |
| Written pre-route margins from measured miscorrelation | the block's placement 80, tree 30, global route 35 ps and scan enable target 20 ps hold on three seeds of the derivative (rule: 75, 20, 20 and 7 ps; [runs/correlation.rst](runs/correlation.rst), section 12) | yes |
| Refinement within 6,500 core cycles; no sample overflow | 4,742 cycles; 0 | yes |
| Function on metal revision 1's patched sources | bench 17 of 17, lines 99.8%, branches 99.4%, mutants 30 of 30 and 18 of 20, gatesim, equiv 6 of 6, rtl 7 of 7 | yes |
| The block's released layouts unchanged | the base's and metal revision 1's final DEF, GDS and abstract equal their recorded digests (6 of 6) | yes |

### Wide-store derivative

Every figure of the wide-store derivative (`bft_cw`) is from the release
run of release 1.5: `make signoff`, then `signoff run --release` on the
four levels' configurations, from a clean checkout of commit `4db8b82` with
an empty build folder (record [runs/release_1_5.rst](runs/release_1_5.rst),
which also compares it with the compact derivative). Its figures equal
those of the record run of `b1e8daf`, but coverage, which the further
testbenches of `4db8b82` raise. Its limits are the compact
derivative's, with 6.0 mW stated for each 256x256 macro.

| Target | Measured | Met |
|---|---|---|
| The compact derivative's outline and pins, so its abstract takes that place | 201.636 x 169.290 um; `check-dropin`: 457 pins with 523 shapes and 20 obstructions equal to `bft_c`'s; starting utilization 68.78% (guard 69.5%) | yes |
| Core clock 1 GHz at SS with OCV, setup uncertainty 35 ps | worst setup slack +55.3 ps (`res_ready` port to the result unit) | yes |
| Hold at SS and FF, uncertainty 8 ps | worst hold slack +8.1 ps (FF) | yes |
| Scan enable to every test-enable pin within its budget | 15,406 pins at SS, TT and FF; worst hold +23.8 ps at FF | yes |
| Port budgets, clocks, crossings, constraints, macro derates | sdc 22 of 22 with both store macros derated by query; clocks, crossings, constrained and exceptions pass; port-register skew 8.1 ps against 50 ps | yes |
| Power at the workload at most 45 mW (TT) | 39.39 mW, of which the macros 27.16 mW (estimate: macro power as stated) | yes |
| Static IR drop within 2% per rail | 0.697% VDD (4.88 mV), 0.470% VSS (estimate: macro power as stated) | yes |
| SLVT at most 35% of cells | 2.19% (1,828 of 83,321 cells) | yes |
| Spare cells by the block's rules | 90 groups, 1,170 cells, 124.7 um2; every spare's master and place kept to the final layout | yes |
| Signals on M1 to M7, M8 and M9 power only; DRC and LVS | routing 6 of 6, 0 router violations; drc 3 of 3, lvs 7 of 7 | yes |
| Layer R and C within 10% of extraction, M2 to M7 | worst 2.6%, with the derivative's own fit (the compact derivative's read M6 up to 7.3% high) | yes |
| 200 worst endpoints within the global-route margin | all 200 within 35 ps, worst -14.6 ps | yes |
| Written pre-route margins from measured miscorrelation | the block's 80, 30 and 35 ps and scan enable target 20 ps hold on three seeds (rule: 70, 15, 25 and 4 ps; [runs/correlation.rst](runs/correlation.rst), section 13) | yes |
| Refinement within 6,500 core cycles; no sample overflow | 4,742 cycles; 0 | yes |
| Function on its own patched sources | bench 17 of 17, lines 99.9%, branches 99.5% (99.8% and 99.4% by the released testbench alone), mutants 30 of 30 and 18 of 20 (default draw, released testbench), gatesim 24 of 24, equiv 6 of 6, rtl 7 of 7; store lockstep against the eight-bank store, three faulty copies caught; mutant draws of seeds 1 to 3 with the further testbenches 29 of 30 each, control 13, 18 and 20 of 20 ([runs/verification.rst](runs/verification.rst), section 9) | yes |
| Views of top cell `bft_cw` against the layout | compare-views: 48 figures, none over 3 ps, largest -0.4 ps | yes |
| The released layouts unchanged | the final DEF, GDS and abstract of the base, metal revision 1, the compact derivative and the wide-store derivative equal their recorded digests (12 of 12) | yes |

## Status

**Release 1.5 is the release.** Its record run (commit `b1e8daf`, `make
signoff SIGNOFF_FLAGS=--record` from a clean checkout with an empty build
folder) and its release run (commit `4db8b82`, `make signoff`, then
`signoff run --release` on `bft`, `bft_rev1`, `bft_c` and `bft_cw`) each
ended `SIGNOFF PASS` on all four levels, with every own check, `bft_cw`'s
`check-dropin` among them, and the twelve released results equal to their
digests ([runs/release_1_5.rst](runs/release_1_5.rst)). The first record
run of the derivative (`fe365f0`) had stopped on its limits, which stated
power for a macro master that the derivative does not hold; with the
limits corrected, the same layout passed `power`, `ir` and the power goal,
and no item is open in [tb/pending](tb/pending). Releases 1.0 to 1.4 are
named in the table above and each builds from its own commit. The RTL of
the base is still frozen at `036882d`; metal revision 1's and the
wide-store derivative's changes are the patch series in
[eco/rev1/](eco/rev1/README.rst) and [eco/cw/](eco/cw/README.rst), which
make applies to copies.

These points stand open or are estimates, and none fails a check:

* Mutants 93 and 94 survive the control draw of the top-level testbench
  (18 of 20), because the sign-off's mutants check reads no proof. Mutant
  93 is proved equivalent in three model-checking steps
  (`tests/formal/m93_proof.sh`, 7 s) and mutant 94 at the correlator's
  outputs ([runs/verification.rst](runs/verification.rst), sections 4 and
  8.4).
* Mutant draws with seeds 1 to 3 on the block and the wide-store
  derivative left 22 survivors to the released testbench. Three further
  testbenches (`tests/extra_bench/`, run by every level's sign-off but not
  counted at a release) catch ten, ten are proved equivalent by model
  checking, and two stay open with their reasons (section 9 of the same
  record). Seed 1's control draw stays at 13 of 20 against a bar of 14,
  because the sign-off reads no proof. Tap select's mutant 109 is not
  equivalent, but differs only in a cycle that the specification leaves
  open, and the apply unit's positive saturation is not reached by any
  input, with no proof of that bound.
* The `HDATA` acknowledge's stated worst case of 6 core cycles is a bound
  that the design does not reach: an `HDATA` read waits for one taken
  store cycle at most. The wide-store derivative's testbench aims a read at
  the SVD's store read and requires 5 cycles (section 8.3 of the same
  record).
* The clock gates' lead model of placement is a mean fit, not a bound: it
  is early by about 8 to 10 ps on average, but on the compact derivative
  44 of 339 gates run late by up to 51.3 ps on the released layout and 45
  by up to 86.6 ps on another seed, and on the wide-store derivative 27 to
  35 of 333 by up to 70.9 ps. Every macro gate is 13 to 30 ps late; every
  late gate has over 190 ps of enable slack
  ([runs/correlation.rst](runs/correlation.rst), sections 12.5 and 13.5).
* The placer trades units between the derivatives' planned regions, each
  region staying within its density: on the wide-store derivative the
  capacity unit (406 um2) stands above the store and 854 um2 of the SVD
  under the notch, with every path touching them at least 40 ps above the
  worst path ([runs/wide_store.rst](runs/wide_store.rst), section 5).
* The wide-store derivative's setup (+55.3 ps) is 32 ps below the compact
  derivative's, at the same result-stream path; seeds 2 and 3 of its
  settings finished at +77 ps. The trace puts the loss on the timing
  repair of this seed's placement (two more hold cells and a repair buffer
  on the `res_ready` cone), not on where the result unit stands, so the
  layout was kept ([runs/wide_store.rst](runs/wide_store.rst), section 8).
* The revision flow cuts its patch cones where a net's random signature
  matches a base net; that is no proof, and the sign-off's equivalence check
  is what proves the result.
* The DRC deck samples 72 to 88 of a layout's windows.
* Power, IR drop and paths through the SRAMs rest on their typical-only
  views and stated power, so they are estimates.
* The block holds 72,000 cells against the planned 50,000, mostly in the SVD
  engine, whose products are pipelined for the slow corner.

## Using the repository

The flow needs the installed ASAP7 kit (`$PDK_ROOT`, `$FLOW_HOME`), the team's
synthesis, place-and-route, simulation and equivalence tools (their versions,
command lines and the steps they run are in [tools/README.rst](tools/README.rst)),
OpenROAD for pictures, KLayout for the GDS merge, Verilator, Python 3 with NumPy,
and the machine's sign-off command `signoff`, which judges the block.

| Command | What it does |
|---|---|
| `make check` | The test command of every landing: function checks (design, testbench, coverage, mutants, with the further testbenches of `tests/extra_bench/`) beside synthesis, placement, the placed-design guards, the floorplan and scan targets, equivalence of the placed netlist and the early sign-off, the design and testbench of metal revision 1 on its patched sources, both derivatives through placement with their guards and floorplan targets, the store lockstep test with its faulty copies, and the test cases of the spare, gate-lead and drop-in checks. About seven to ten minutes. |
| `make signoff` | Rebuilds every stage of the base from the checkout to GDS, the ECO and the hand-off views, signs it off with the project's own checks, then makes metal revision 1 on it (`make revision revision-views`) and signs that off with its own checks, then builds and signs off the compact derivative (`BLOCK=bft_c`) and the wide-store derivative (`BLOCK=bft_cw`, with its drop-in check against the compact derivative's abstract), each in its own build folder, and last compares the released results of the block and both derivatives with their digests (`make released-digests`, 12 files). About 75 minutes on 15 cores. `SIGNOFF_FLAGS=--record` or `--release` is passed to the sign-off command. |
| `make BLOCK=bft_c <target>`, `make BLOCK=bft_cw <target>` | Any target on a derivative, whose results go to `build/<level>/` and whose views are named after the level. |
| `make BLOCK=bft_cw check-dropin`, `make BLOCK=bft_cw store-lockstep`, `make BLOCK=bft_cw store-lockstep-faults` | The wide-store derivative's abstract against the compact derivative's; its two-macro store against the eight-bank store on random traffic, and three faulty copies that must fail. |
| `make revision-src`, `make revision`, `make base-digest` | The patched copy of the sources, metal revision 1's layout (`build/bft_rev1/bft/final/`), and the check of the rebuilt base against its recorded digest. |
| `make place`, `make finish`, `make views` | One part of the flow; each stage reruns only when its inputs' content changes. `make views` writes the hand-off folder `build/bft/views/` with its manifest. |
| `make own-checks`, `make check-pin-edges`, `make check-flow-generic` | The project's own checks (`make scan_enable` and `make spare_cells` among them). |
| `make compare-views`, `make clock-latency`, `make hold-paths`, `make setup-paths`, `make netlist-trace`, `make floorplan-picture`, `make gate-lead`, `make scan-enable-difference` | Timing models against the block, clock latency per corner, the worst hold paths by pin class, a stage's worst setup paths by unit and cause, the input ports' loads and the macro trace, the floorplan picture, the clock gates' lead against placement's model, the scan enable's hold estimate against extraction. |
| `make lockstep` | Runs every testbench run on the current RTL beside the release 1.0 RTL and stops at the first output difference (about one minute; needs the repository's history). |
| `tests/formal/run.sh`, `tests/formal/corr_pairs.sh` and `tests/formal/*_proof.sh` | Model-checking proofs of mutant survivors (needs Yosys, SymbiYosys, ABC and Yices; `run.sh` takes about 20 minutes, most of it its undecided miter of 93; each of the others under five minutes; see [tests/formal/README.rst](tests/formal/README.rst)). |

Results go to `build/`, which can be a link to a cache folder. The flow for a
new block is described in [doc/flow.rst](doc/flow.rst), and the block's
integration in [doc/integration.rst](doc/integration.rst).

## Repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, correlator, SVD, unit interfaces, review table, integration notes and pin table, the flow's own document |
| `rtl/` | SystemVerilog, one module per file; `bft.sv` is the top |
| `model/` | Bit-exact reference model and its checks against the specification and a double-precision SVD |
| `tb/`, `tests/` | Locked top-level testbench, its test plan and the open items (`tb/pending`), generated cases, unit benches, the own checks' benches, the lockstep harness and the model-checking proofs |
| `constraints/` | SDC of the modes `func` and `shift`, the block's and the wide-store derivative's (macro derates found by query) |
| `flow/` | The generic flow: technology set-up, make rules and stage scripts; it names nothing of this block |
| `block/bft/` | The block's own settings, floorplan, pins, power grid, clock, margins, fitted layer RC, own-check settings and the digests of its released results |
| `block/bft_c/`, `block/bft_cw/` | The compact derivative's and the wide-store derivative's settings, beside the block's |
| `signoff/` | Sign-off configurations of the base (`bft`), of metal revision 1 (`bft_rev1`), of the compact derivative (`bft_c`) and of the wide-store derivative (`bft_cw`), and the locked limits |
| `eco/` | Patch series of metal revision 1 (`rev1`: RTL, model, testbench) and of the wide-store derivative (`cw`: the store, its wrapper, the wide macro's model, the store lockstep test and a testbench case), applied to copies |
| `scripts/` | Own checks, guards, pictures and run helpers |
| `tools/` | Everything that names the team's tools |
| `runs/` | Table of runs and the records of the runs that decided something |
