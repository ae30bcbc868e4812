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

![Floorplan](doc/floorplan.png)

The floorplan above is drawn by `scripts/floorplan_picture.py` from the final
DEF of the release 1.2 layout (`make floorplan-picture`); a routed view is in
[runs/layout.png](runs/layout.png).

## Releases

| Release | Commit | RTL freeze | What it is |
|---|---|---|---|
| 1.2 | `542b043` | `036882d` | 1 GHz speed grade: `clk_core` at 1.000 ns with every 1.1 target kept; no RTL change; 40.41 mW at the workload ([runs/release_1_2.rst](runs/release_1_2.rst), [runs/speed.rst](runs/speed.rst)) |
| 1.1 | `20e62d0` | `036882d` | Power recovery: every SRAM macro clock gated in its wrapper, the SVD datapath gated by rotation, 241 register clock gates inferred by synthesis; 39.1 mW at the workload against 67.9 mW ([runs/release_1_1.rst](runs/release_1_1.rst), [runs/power.rst](runs/power.rst)) |
| 1.0 | `1cd0273` | `c4f90cc` | First signed-off release ([runs/release_1_0.rst](runs/release_1_0.rst)) |

Each release builds from a clean checkout of its commit with `make signoff`.

## Targets and results

Every measured figure comes from the release run of release 1.2: `make signoff`
and `signoff run signoff/bft.toml --release` from a clean checkout of commit
`542b043` with an empty build folder (record
[runs/release_1_2.rst](runs/release_1_2.rst)). SS is 0.63 V and 100 C; OCV is
5% on cells and nets and 10% on the macros, whose views are typical only, so
paths through them are estimates.

| Target | Measured | Met |
|---|---|---|
| Core clock 1 GHz at SS with OCV, setup uncertainty 35 ps | worst setup slack +84.5 ps over both modes and all corners (SVD apply product) | yes |
| Hold at SS and FF, uncertainty 8 ps | worst hold slack +8.0 ps | yes |
| Sample 440 MHz, register 200 MHz, scan shift 100 MHz, all asynchronous | sdc 22 of 22, crossings 7 of 7 (every crossing bounded by one core period, 1.000 ns), clocks 22 of 22 | yes |
| Clock gates timed in both modes at every corner | 339 gates, worst enable setup +165.2 ps (SS), worst enable hold +47.4 ps (FF); clock-pin slew at most 31.3 ps against 60 ps at TT | yes |
| Scan enable from its port to every scan-enable and clock-gate test-enable pin, within the specification's budget (section 9) | 15,321 pins at SS, TT and FF; worst setup +5,929.5 ps, worst hold +1.8 ps at FF (`scan_enable`) | yes |
| Port budgets (sample 0.9 ns, synchronizer 470 ps, result 520 ps, register 2.5 ns, scan at 30% of each period) | constrained 19 of 19; port-register skew at most 8.3 ps against 50 ps (clk_core, FF) | yes |
| Power at the workload at most 45 mW (TT), at 1 GHz | 40.41 mW (estimate: macro power as stated) | yes |
| SLVT at most 35% of cells | 3.33% (2,726 of 81,829 cells), chosen by the flow's own setup repair | yes |
| Outline fixed at 225.936 x 189.000 um (die area at most 42,702 um2), derived at 53% starting utilization | the frozen outline; 42,702 um2 bounding box, die polygon 37,007.0 um2; the 1.2 netlist fills 52.45% of the L core | yes |
| Signals on M1 to M7, M8 and M9 power only | routing 6 of 6, 0 of 83,073 nets open, 0 router violations | yes |
| DRC (no class beyond a stock block's) and LVS | drc 3 of 3 (deck on 88 of 437 windows), lvs 7 of 7 | yes |
| Static IR drop within 2% per rail | 0.644% VDD (4.51 mV), 0.489% VSS, macro power as stated (estimate) | yes |
| Layer R and C within 10% of extraction, M2 to M7 | worst 1.4% (capacitance of M3 and M4); the 1.1 fit stands | yes |
| 200 worst endpoints within the global-route margin | all 200 within 35 ps, worst -9.7 ps | yes |
| Written pre-route margins from measured miscorrelation | placement 80, clock tree 30, global route 35 ps, from three rounds of three seeds of the 1 GHz layout ([runs/correlation.rst](runs/correlation.rst), section 9) | yes |
| Refinement within 6,500 core cycles | 4,743 cycles, 4.74 us at 1 GHz (testbench workload) | yes |
| No sample overflow in the workload | 0 | yes |
| Function: bench, coverage, mutants, gate-level simulation, equivalence | bench 17 of 17, lines 99.8%, branches 99.4%, mutants 29 of 30 and 18 of 20, gatesim 24 of 24, equiv 6 of 6, rtl 7 of 7 | yes |
| Every pin reachable from its die edge | 455 of 455 pins on the edge in DEF, GDS and abstract (`check-pin-edges`) | yes |
| About 50,000 cells (estimate) | 71,740 cells after synthesis at `TAPS` = 2 | over |

## Status

**Release 1.2 is signed off.** The record run (commit `f6e1bfa`) and the
release run (commit `542b043`) each ended `SIGNOFF PASS bft`, and every own
check passed: `xprop`, `scan_shift`, `slvt_share`, `utilization`,
`rc_correlation`, `slack_correlation`, `scan_enable`, `check-pin-edges` and
`check-flow-generic`. [tb/pending](tb/pending) lists no item. The RTL is
still frozen at `036882d`: the speed grade needed no register stage
([runs/speed.rst](runs/speed.rst)).

These points stand open or are estimates, and none fails a check:

* Mutants 24 and 93 survive the top-level testbench. Mutant 24 (the matrix
  store's host-read condition) shows only in the acknowledge latency, which
  the locked testbench does not bound; a unit testbench of the matrix store
  kills it ([runs/verification.rst](runs/verification.rst), section 5).
  Mutant 93's model-checking proof timed out. Mutant 94 was proved
  equivalent at the correlator's outputs by model checking
  ([runs/verification.rst](runs/verification.rst), section 4). The sign-off
  counts 94 as a survivor of the control draw.
* The sign-off's rtl check proves 13,756 of 15,000 registers' next states
  and covers the rest by random cycles, mostly SVD and tap-select
  arithmetic. The equivalence checker proves the synthesized netlist equal
  to the RTL, inferred clock gates included.
* The scan enable's hold margin at one scan flop is 1.8 ps at FF
  ([runs/own_checks.rst](runs/own_checks.rst), section 6.5). At-speed capture
  is not supported.
* The DRC deck samples 88 of the die's 437 windows.
* The ECO stage's own repairs were not exercised, because the routed block
  misses nothing ([runs/eco.rst](runs/eco.rst), section 8).
* Power, IR drop and paths through the SRAMs rest on their typical-only
  views and stated power, so they are estimates. The stated macro power
  (16.8 mW) and the FIFOs' clock pins (9.8 mW) are most of what remains.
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
| `make check` | The test command of every landing: function checks (design, testbench, coverage, mutants) beside synthesis, placement, the placed-design guards, the floorplan and scan targets, equivalence of the placed netlist and the early sign-off. About four minutes. |
| `make signoff` | Rebuilds every stage from the checkout to GDS, the ECO and the hand-off views, then runs the sign-off command and the project's own checks. About 20 minutes on 15 cores. `SIGNOFF_FLAGS=--record` or `--release` is passed to the sign-off command. |
| `make place`, `make finish`, `make views` | One part of the flow; each stage reruns only when its inputs' content changes. `make views` writes the hand-off folder `build/bft/views/` with its manifest. |
| `make own-checks`, `make check-pin-edges`, `make check-flow-generic` | The project's own checks (`make scan_enable` among them). |
| `make compare-views`, `make clock-latency`, `make hold-paths`, `make setup-paths`, `make netlist-trace`, `make floorplan-picture` | Timing models against the block, clock latency per corner, the worst hold paths by pin class, a stage's worst setup paths by unit and cause, the input ports' loads and the macro trace, the floorplan picture. |
| `make lockstep` | Runs every testbench run on the current RTL beside the release 1.0 RTL and stops at the first output difference (about one minute; needs the repository's history). |
| `tests/formal/run.sh` | Model-checking proofs of mutants 93 and 94 (needs Yosys, SymbiYosys, ABC and Yices; about 20 minutes, most of it the undecided proof of 93). |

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
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | The generic flow: technology set-up, make rules and stage scripts; it names nothing of this block |
| `block/bft/` | The block's own settings, floorplan, pins, power grid, clock, margins, fitted layer RC and own-check settings |
| `signoff/` | Sign-off configuration and the locked limits |
| `scripts/` | Own checks, guards, pictures and run helpers |
| `tools/` | Everything that names the team's tools |
| `runs/` | Table of runs and the records of the runs that decided something |
