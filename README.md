# berbera-bft

`bft` is the hybrid beamforming training solver of a 60 GHz multi-antenna WLAN
modem. During MIMO beam refinement it takes the training fields of four receive
chains, correlates each subfield against the transmit chains' cover codes into
a 4x4 complex channel matrix per sector pair, keeps the 16 pairs with the
largest Frobenius norm, decomposes each with a fixed-point complex Jacobi SVD,
scores the singular values for capacity, and returns the winning pair with its
singular values and vectors. It is one flat block on ASAP7 with 14 SRAM macros
and an 850 MHz core clock, laid out in a rectangle with its northeast corner
notched out for the front end's rate converter.

![Routed layout](runs/layout.png)

**Status: not signed off.** The last whole sign-off (`make signoff` in a clean
checkout of commit `b6c544f`, RTL frozen at `c4f90cc`, run record
[runs/signoff_whole.rst](runs/signoff_whole.rst)) passed 27 of the sign-off
command's checks and failed `drc` (124 markers of the M4.S.2 spacing rule at
the SRAM pin edges) and `record` (no baseline yet; a second run with
`--record` then wrote [runs/signoff.csv](runs/signoff.csv)). The M4.S.2
markers came from the SRAM abstracts written into the GDS; with the macros
left as empty black-box cells (commit `eefd637`), a DRC, LVS and routing run
of the rebuilt layout shows none, but one V0.M1.AUX.3 marker. The placement
margin was raised to 65 ps, and on that layout `slack_correlation` fails:
18 of the 200 worst endpoints, all in the sorter, lie up to 38.5 ps outside
the 20 ps global-route margin. Each open item stands in
[signoff/pending](signoff/pending). The layout at `eefd637` has not had a
whole sign-off. The RTL is frozen, and the outline is fixed at
225.936 x 189.000 um with a 75.330 x 75.600 um notch (bounding box
42,701.9 um2, die 37,007.0 um2).

## Targets and results

Measured figures come from the whole run above unless the row says otherwise.
SS is 0.63 V and 100 C; OCV is 5% on cells and nets and 10% on the macros,
whose views are typical only, so paths through them are estimates.

| Target | Measured | Met |
|---|---|---|
| Core clock 850 MHz at SS with OCV, setup uncertainty 35 ps | worst setup slack +162.0 ps over both modes and all corners | yes |
| Hold at SS and FF, uncertainty 8 ps | worst hold slack +8.7 ps | yes |
| Sample 440 MHz, register 200 MHz, scan shift 100 MHz, all asynchronous | constraints check 22 of 22, crossings 7 of 7 | yes |
| Port budgets (sample 0.9 ns, synchronizer 470 ps, result 520 ps, register 2.5 ns) | constraints and clock checks pass | yes |
| SLVT at most 35% of cells | 1.64% (1,348 of 82,300 cells) | yes |
| Starting utilization 53% of the L-shaped core | 52.82% (tolerance 0.5 points) | yes |
| Signals on M1 to M7, M8 and M9 power only | routing check 6 of 6 | yes |
| Static IR drop within 2% per rail | 0.645% (4.5 mV) at the workload's power, macro power as stated (estimate) | yes |
| Layer R and C within 10% of extraction, M2 to M7 | worst 2.7% (capacitance of M4) | yes |
| 200 worst endpoints within the global-route margin (20 ps) | all 200 within (worst -19.2 ps) at `b6c544f`; 18 outside (worst +38.5 ps) at `eefd637` | open |
| Written pre-route margins from measured miscorrelation | placement 65, clock tree 20, global route 20 ps; at `eefd637` the clock-tree estimate read +30.9 ps against its 20 ps | open |
| Refinement within 6,500 core cycles | 4,742 cycles (testbench workload) | yes |
| No sample overflow in the workload | 0 | yes |
| DRC (no class beyond a stock block's) and LVS | LVS 7 of 7; DRC M4.S.2 124 markers at `b6c544f`, none at `eefd637`, where one V0.M1.AUX.3 marker remains | open |
| About 50,000 cells (estimate) | 72,957 cells after synthesis at `TAPS` = 2 | over |
| Power at the workload | 68.0 mW (estimate) | no target |


## Using the repository

The flow needs the installed ASAP7 kit (`$PDK_ROOT`, `$FLOW_HOME`), the team's
synthesis, place-and-route, simulation and equivalence tools (their versions,
command lines and the steps they run are in [tools/README.rst](tools/README.rst)),
OpenROAD for pictures, KLayout for the GDS merge, Verilator, Python 3 with NumPy,
and the machine's sign-off command `signoff`, which judges the block.

| Command | What it does |
|---|---|
| `make check` | The test command of every landing: function checks (design, testbench, coverage, mutants) beside synthesis, placement, the placed-design guards, the floorplan and scan targets, equivalence of the placed netlist and the early sign-off. About four minutes. |
| `make signoff` | Rebuilds every stage from the checkout to GDS, the ECO and the hand-off views, then runs the sign-off command and the project's own checks. |
| `make place`, `make finish`, `make views` | One part of the flow; each stage reruns only when its inputs' content changes. |
| `make own-checks` | The project's own checks: `xprop`, `scan_shift`, `slvt_share`, `utilization`, `rc_correlation`, `slack_correlation`. |

Results go to `build/`, which can be a link to a cache folder.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (floorplan, clocking, budgets), interface, correlator, SVD, unit interfaces, review table, integration notes |
| `rtl/` | SystemVerilog, one module per file; `bft.sv` is the top |
| `model/` | Bit-exact reference model and its checks against the specification and a double-precision SVD |
| `tb/`, `tests/` | Top-level testbench and test plan, generated cases, unit benches, the own checks' benches |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | The generic flow: technology set-up, make rules and stage scripts |
| `block/bft/` | The block's own floorplan, pins, power grid, clock and margins |
| `signoff/` | Sign-off configuration, the locked limits and the open items |
| `scripts/` | Own checks, guards, pictures |
| `tools/` | Everything that names the team's tools |
| `runs/` | Table of runs and the records of the runs that decided something |

## Open items

* DRC rule V0.M1.AUX.3: one marker at (171.37, 65.75) on the layout of
  `eefd637`; the deck runs on a sample of 88 of 437 windows. Cause not found.
* Slack correlation on the layout of `eefd637`: the sorter's `stays`
  registers read up to 38.5 ps better at global route than after routing,
  and the clock-tree estimate up to 30.9 ps better than its 20 ps margin.
  The margins or the sorter's placement need another pass.
* No whole sign-off has run on `eefd637`. Its figures above come from the
  partial runs named in [runs/signoff_whole.rst](runs/signoff_whole.rst).
* The ECO stage repairs to a 2 ps hold margin. A one-buffer ECO on the routed
  block left its net open whatever the cell and place, so the stage stops on
  any router violation rather than write such a layout.
* The block holds 73,000 cells against the planned 50,000, mostly in the SVD
  engine, whose products are pipelined for the slow corner.
* The FIFO drop count's equivalence rests partly on random cycles, and
  three mutants survive (one needs 8,192 dropped words; two were shown by
  reasoning to reach no output).
