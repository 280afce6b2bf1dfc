# sanderling-hfe

sanderling-hfe is the receive front end of a coherent optical modem. It captures the real IF samples of two polarizations at 4.25 GS/s, mixes them to complex baseband with one parallel NCO and its SRAM tables, decimates by two with half-band filters, removes the image with an adaptive widely linear canceller, and hands two complex 10+10-bit samples per polarization per cycle to the equalizer. A fourth-power frequency detector and a PI loop filter steer the NCO to track IF drift. Firmware reaches the block over AXI4-Lite. The block is built flat on ASAP7 at 1.0625 GHz with four clocks, two modes and eight SRAM macros.

![Routed layout of run 022, cells coloured by unit](runs/022-closing-run.png)

## Status

Release 1.0, at commit 9e9d2d9, is the signed-off release, and everything in this section up to the release 1.1 heading is about it. Main now holds the work of release 1.1, which recovers area in the decimators, the detector and the cancellers without changing the function, on a smaller outline. Release 1.1 is not signed off (see [Release 1.1](#release-11-area-recovery)).

The block was signed off. The closing run (run 022, `make signoff` at commit e0673f1, a rebuild from an empty build folder) ended SIGNOFF PASS with signoff/pending empty, and every project check run beside it on the same database passed: the clock report at SS, TT and FF, TT hold in both modes, hold buffers, Vt mix, utilization, the abstract, scan shift through all 8 chains and the four-state reset check. The release run, `signoff run signoff/hfe.toml --release` at commit 9e9d2d9 on run 022's database, ended SIGNOFF PASS with nothing open, and the hand-off views were written from that database at the same commit. This is release 1.0, at commit 9e9d2d9.

What run 022 changed against run 019: the ECO stage gives the scan_in ports their shift-mode hold budget, so its repair closes the scan_in[0] path that missed by up to 9.2 ps (run 020); and the clock tree stage tunes each SRAM clock buffer at both corners and places it at its SRAM's clock pin, so that every SRAM pin lies 0 to 30 ps ahead of the register mean at every corner (run 021).

CANCEL_TAPS is 1. The first synthesis of the complete RTL counted 104,172 logic cells at CANCEL_TAPS = 1 and 130,275 at 2 (run 003), against a plan of about 50,000, so 1 is the value that comes nearest. The units other than the cancellers hold about 77,000 logic cells by themselves: the detector and the two half-band decimators are each two to three times their estimates. The current RTL gives 103,642 logic cells in sign-off's count and 113,702 placed standard cells (run 022).

RTL freeze was declared with the outline fixed at a die of 243.648 x 152.550 um (37,168 um2), which gave 52.0% starting utilization. Coverage is 99.5% of lines and 98.7% of branches, and CI holds both at 90%.

Figures of run 022 come from commit e0673f1 (flow inputs of commit f422766); bench, coverage and mutant figures from the sign-off run's bench, coverage and mutants checks of the same run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, complex output samples per core cycle | at least 4 | 4.000 | bench run workload |
| Frequency loop latency, core cycles | at most 22 | 21 (model: 21) | bench run stepped_if |
| Setup, func, routed, SS | met | +11.2 ps | run 022 |
| Setup, func, TT and FF; setup, shift, every corner | met | +126.0 ps TT, +172.9 ps FF; shift at least +4.1 ns | run 022 |
| Hold, func, routed, SS / TT / FF | met | +41.8 / +24.9 / +14.8 ps | run 022 |
| Hold, shift, routed, SS / TT / FF | met | +35.7 / +16.2 / +3.6 ps | run 022 |
| Slew, capacitance, fanout | met | met at every corner | run 022 |
| Clock skew per domain, all sinks | at most 80 ps | 38.6 ps (clk_core, SS), 8.3 (clk_adc), 52.9 (clk_cfg) | run 022 |
| Clock insertion delay | at most 350 ps | 298.3 ps (clk_core, SS) | run 022 |
| SRAM clock pins against the register mean | 0 to 30 ps early | 18.3 to 13.9 ps early at SS, 17.7 to 9.8 at TT, 18.0 to 7.5 at FF | run 022 |
| clk_cfg balanced to clk_core | plan: within 30 ps | 5.9 ps at SS | run 022 |
| Hold buffers | under 8% of cell area | 3.12% (4,530 cells, 462.2 um2) | run 022 |
| SLVT cells | at most 25% | 18.47% | run 022 |
| Static IR drop per rail | at most 3% | worst rail 1.64% (11.5 mV, VSS), VDD 1.03%, at 80.9 mW | run 022 |
| Router violations, overflow | none | none (route and ECO stages) | run 022 |
| DRC (80 of 400 windows), LVS, routing (no open, short or rule marker), macros, placement, grid, power, equivalence, gate simulation, size, structure, crossings, clocks, SDC, constrained, exceptions, corners, parasitics, electrical, goals | pass | pass | run 022 |
| RTL match | pass | pass | run 022 |
| Scan shift through every chain of the routed netlist | pass | pass (8 chains, 970 or 971 flops, 6 lockup latches) | run 022 |
| Outline | 1.6:1 at 52%, die at most 37,169 um2 | 243.648 x 152.550 um die (37,169 um2), 54.57% utilization routed | run 022 |
| Logic cells at first synthesis | about 50,000 (estimate) | 104,172 at CANCEL_TAPS = 1 | run 003 |
| Coverage of lines and branches | at least 90% | 99.5%, 98.7% | sign-off coverage check, run 022 |
| Mutants caught by the bench | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | sign-off mutants check, run 022 |

## Release 1.1: area recovery

Release 1.1 rewrites the half-band decimator (canonical signed-digit taps compressed into one carry-save pair), the image canceller (radix-4 digits of the taps shared by both samples, squarers at lag 0) and the frequency detector (squarers, rows at their own widths), so that each is equal to its 1.0 module at its ports, cycle for cycle, with the latency of 1.0 (loop latency 21 cycles). The locked bench passes on the 1.1 RTL. The sequential equivalence runs against 1.0 did not finish for any of the three modules, so their arithmetic rests on module simulations against 1.0 (`make equiv`, in CI), as the verification chapter lists. The outline was sized again at 52% from the 1.1 synthesis and fixed at a die of 219.456 x 137.430 um, with the bump array centred on it, and each polarization's decimator and canceller are fenced into their own half for global placement.

Where 1.1 stands (run 025, flow inputs of commit e10e5d7): the locked bench, coverage (99.5% of lines, 98.8% of branches) and the mutant check pass on the 1.1 RTL, with four survivors in the rewritten arithmetic that the locked bench cannot be extended to catch (listed in the verification chapter). CI passed at commit 007de82 (15 passed, 0 failed). The block is routed with no router violation and no overflow, and the ECO stage's repair closed timing on the extracted database before its own routing: setup +16.6 ps at SS, hold in func mode +42.3 / +15.1 ps and in shift mode +1.1 / +15.1 ps at SS / FF, every SRAM clock pin 1.2 to 20.0 ps early at both corners. A sign-off run on the router's database before the ECO ended SIGNOFF FAIL with 27 checks passed and only slack (hold in shift mode, up to -25.9 ps at FF, which the ECO's repair closes in its own timing) and the record of 1.0's figures failing. The sign-off run on the repaired database then missed only hold in shift mode on the rst_cfg_n port (-8.2 ps at SS, -12.2 ps at FF, listed in signoff/pending); its DRC, the views and the project checks had not finished, so 1.1 is not signed off and 1.0 remains the signed-off release. signoff/pending lists the one known open item: the sequential equivalence runs of the three rewritten modules do not finish, and module simulations against 1.0 stand in.

| Figure | Release 1.0 (commit 9e9d2d9, run 022) | Release 1.1 (main, runs 024 and 025, not signed off) |
|---|---|---|
| Synthesized cells (goal at most 99,187) | 109,887 | 78,427 (run 024) |
| Logic cells, two decimators | 16,781 + 16,764 | 7,136 + 7,110 (run 024) |
| Logic cells, two cancellers | 13,217 + 13,227 | 9,840 + 9,750 (run 024) |
| Logic cells, frequency detector | 18,682 | 14,104 (run 024) |
| Logic cells, whole block | 103,642 | 72,855 (run 024) |
| Cell area at synthesis, with scan flops / routed | 14,228 / 14,803 um2 | 10,521 / 10,949 um2 (runs 024, 025) |
| Die | 243.648 x 152.550 um, 37,169 um2 | 219.456 x 137.430 um, 30,160 um2 |
| Placed standard cells, routed | 113,702 | 81,006 before the ECO (run 025) |
| Power at TT on the workload | 80.9 mW | 69.7 mW, router's database before the ECO (run 025) |
| Static IR drop, VDD / VSS | 1.03% / 1.64% | 1.05% / 1.35%, router's database before the ECO (run 025) |
| Setup slack, SS | +11.2 ps | +16.6 ps, ECO stage on the routed extraction (run 025) |
| Hold slack, func / shift, FF | +14.8 / +3.6 ps | +15.1 / +15.1 ps after the ECO's repair, before its routing (run 025) |

To rebuild release 1.0, check out commit 9e9d2d9 into an empty folder and run `make signoff` there with an empty `build/`; its README names the figures that the rebuild must give.

## Exit criteria of the specification

| Exit criterion | State | Evidence |
|---|---|---|
| Sign-off passes at every corner in both modes | met: SIGNOFF PASS, 28 checks, slack at SS, TT and FF in func and shift | run 022, `build/signoff/hfe.txt` of `make signoff`; excerpt in runs/022-closing-run.rst; release run at commit 9e9d2d9 (`build/signoff/release/report.json`) |
| A TT hold report on the routed design shows no violation | met: func +24.9 ps, shift +16.4 ps, no violation | run 022, `scripts/hold_tt.sh` (`build/own_checks/hold_tt.log`); excerpt in runs/022-closing-run.rst |
| Cells added for hold repair under 8% of area | met: 4,530 cells, 462.2 um2, 3.12% of standard-cell area | run 022, `scripts/measure.sh hold_buffers` (`build/own_checks/hold_buffers.log`) |
| Frequency-loop latency within 22 cycles, lock held under a stepped IF offset | met: 21 cycles, lock held | bench run stepped_if, sign-off's bench check of run 022 |
| GDS, abstract, timing model and SDC of both modes from the signed-off database | met: written from run 022's database; six models match the flat block within 1% of the period | `make views` (`build/views/MANIFEST`, commit 9e9d2d9, clean checkout) |

## Release

Release 1.0 is commit 9e9d2d9. Its release run, `signoff run signoff/hfe.toml --release --out build/signoff/release`, judged run 022's database (`6_final.odb`, SHA-256 8f6f98f9...) and ended:

    SIGNOFF PASS hfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check passed (17 items) against runs/signoff.csv, which the closing run's `make signoff` wrote. What was run for the release: the whole `make signoff` from an empty build folder (rebuild, ECO, final stage, views, the sign-off run with --record and every project check), then the release run, then `make views` again at the release commit so that the manifest names it with a clean checkout (`build/views/MANIFEST`: commit 9e9d2d9, no changes; six models match the flat block within 1% of the period). What was not run: the DRC deck on the 320 windows that sign-off does not draw, the kit's LVS through the flow's `make lvs` (it fails as installed; sign-off's own LVS check passed), and a timing run of the block inside a modem top. `make ci` (through `.ci/run` with an empty HOME) passed at the release commit: 9 passed, 0 failed. The commits after 9e9d2d9 change only the README, the documents and the records.

## Open items

- The DRC deck ran on 80 of the die's 400 windows, as sign-off draws them.
- Hold in shift mode at FF is met by 3.6 ps, on the reset port rst_cfg_n into its synchronizer (run 022); the block leaves little margin there for a top whose flat timing reads hold a few ps worse than the block alone.
- The ECO stage routes every signal net again from the repaired guides, because a router in a session of its own drew over the kept wires (run 019). Its routing costs as much as the route stage's (69 and 77 minutes in run 022).
- The snapshot banks' SRAM clock pins still gain about 10 ps against the registers from SS to FF, since the wire from their shared leaf buffer to the SRAM buffer remains (run 022); they are inside the window at every corner.
- Release 1.0's placer set out the two polarization chains by itself, and they crossed between decimator and canceller (run 016). Release 1.1 fences each chain's decimator and canceller into its own half for global placement (run 024).
- The clock script leaves the clock gates' own clock pins out of skew and insertion, since each is a node of its tree ahead of its registers. With them, clk_core spans 140 ps (run 011).
- The placement check of CI accepts two kinds of check_setup items by name: the asynchronous reset ports, which the SDC bounds by set_max_delay to their synchronizers, and clk_scan, which case analysis keeps out of func mode. Any other item fails it.
- The FIFO's overflow toggle has no reset, because a write-side reset must not look like a fault. It is unknown in a four-state simulation until the first overflow, and STATUS.OVERFLOW stays 0 there.
- The rule that a new FIFO fault wins over a write of 1 to its STATUS bit in the same cycle is implemented but has no directed test, because the bench cannot place a fault on a given clk_cfg cycle.
- The one-tap image canceller improves the image rejection of the model from about -22.6 dB to about -27 dB. A second tap (CANCEL_TAPS = 2) would take the design to 130,275 logic cells.
- The cell counts of the plan were estimates and are far off. Release 1.0 held 103,642 logic cells; release 1.1 brings the decimators, the detector and the cancellers to the size that their arithmetic needs and holds 72,855 (run 024), still above the planned 50,000. No size parameter value reaches 50,000.
- The sequential equivalence runs of the three modules rewritten for 1.1 against their 1.0 modules do not finish; their arithmetic rests on module simulations against 1.0 (`make equiv`). Four mutants survive in that arithmetic, and the locked bench cannot gain a test for them.
- The ECO stage's routing of only the touched nets was tried once on 1.0's database and ran out of memory (run 023), so the stage still routes every signal net again.
- The scan shift simulation cannot see two neighbours of one chain swapped, because the chain keeps its length and inversion count.
- The hand-off SPEF is the kit's one extraction corner, which serves SS, TT and FF; there is no SPEF per corner.
- Timing, power and IR figures that touch the SRAMs rest on their typical-only models and are estimates.

## Using the repository

| What | Command |
|---|---|
| Continuous integration checks (the test command) | `make ci` |
| Sign-off checks of the RTL and bench | `signoff run signoff/hfe.toml --only lock,design,bench,coverage,mutants --out build/signoff/function` |
| Flow through placement, the clock trees, routing and the GDS | `make place`, `make cts`, `make route`, `make final` |
| Repair of the routed design in both modes, in three sessions, read by the final stage | `make eco` |
| Whole sign-off run and the project's checks of the routed design | `make signoff` |
| Release run, once the figures that `make signoff` records are committed | `signoff run signoff/hfe.toml --release --out build/signoff/release` |
| Project checks of the routed design alone | `make own-checks` |
| Hand-off views (timing model per corner and mode, abstract, netlist, SPEF, SDC, GDS, model check, manifest) | `make views` |
| Four-state reset check | `make xcheck` |
| Rewritten units against release 1.0: module simulations, and the sequential equivalence runs | `make equiv`, `make equiv-proof` |
| Static IR drop on the floorplan's grid, on a placed database | `scripts/measure.sh ir_floorplan DATABASE corner=TT mode=func limit=3` |
| Model self-test and test vectors | `python3 model/hfe_model.py --selftest`, `python3 tests/gen_cases.py` |

The project needs these installed tools: the `signoff` command (the project's sign-off, and only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with its slang front end, Verilator, Icarus Verilog and Python 3 with NumPy. `build/` holds every result and is not part of the repository.

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: arithmetic, pipeline, memories, clocks, resets, floorplan and timing plan |
| [doc/interface.rst](doc/interface.rst) | ports, registers, responses and the outcome of requests that meet |
| [doc/design_review.rst](doc/design_review.rst) | the review findings and the test or run that covers each |
| [doc/model.rst](doc/model.rst) | the reference model and the frequency loop study |
| [doc/verification.rst](doc/verification.rst) | the testbench runs and their results |
| [doc/constraints.rst](doc/constraints.rst) | the SDC of both modes and every exception |
| [doc/floorplan.rst](doc/floorplan.rst) | outline, macros, pins, M7 bands and power grid |
| [doc/flow.rst](doc/flow.rst) | the implementation flow and its settings |
| [doc/integration.rst](doc/integration.rst) | what the modem top provides and receives |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
