# sanderling-hfe

sanderling-hfe is the receive front end of a coherent optical modem. It captures the real IF samples of two polarizations at 4.25 GS/s, mixes them to complex baseband with one parallel NCO and its SRAM tables, decimates by two with half-band filters, removes the image with an adaptive widely linear canceller, and hands two complex 10+10-bit samples per polarization per cycle to the equalizer. A fourth-power frequency detector and a PI loop filter steer the NCO to track IF drift. Firmware reaches the block over AXI4-Lite. The block is built flat on ASAP7 at 1.0625 GHz with four clocks, two modes and eight SRAM macros.

![Routed layout of run 026, cells coloured by unit](runs/026-release-1.1-closing-run.png)

## Status

Release 1.1, at commit 47241ec, is the signed-off release. It recovers area in the half-band decimators, the frequency detector and the image cancellers without changing the function or the latency, on a die of 219.456 x 137.430 um in place of 243.648 x 152.550 um. Release 1.0, at commit 9e9d2d9, was signed off before it and stays as it was (see [Release 1.0](#release-10)).

The closing run (run 026, `make signoff` from the routed database of run 025 with the ECO stage of commit 5183032) ended SIGNOFF PASS with signoff/pending empty, and every project check run beside it on the same database passed: the clock report at SS, TT and FF, TT hold in both modes, hold buffers, Vt mix, utilization, the abstract, scan shift through all 8 chains and the four-state reset check. The stages up to the router's database came from run 025 (flow inputs of commit e10e5d7), which built every stage from synthesis of the 1.1 RTL onwards; the ECO and final stages ran again in run 026, as their inputs had changed. Run 027 then rebuilt release 1.1 from an empty build folder in one `make signoff` (commit 53bc0af, whose flow inputs are those of 47241ec): SIGNOFF PASS with 28 checks, every project check passing, runs/signoff.csv unchanged, and a final database equal bit for bit to run 026's (SHA-256 a3bc7d86...). It took 4 h 22 min to the final database and 46 min more for sign-off, the views and the project checks. The release run, `signoff run signoff/hfe.toml --release` at commit 47241ec on run 026's database, ended SIGNOFF PASS with nothing open, and the hand-off views were written from that database at the same commit.

What run 026 changed against run 025: the ECO stage gives every input that is not a clock its shift-mode hold budget, for each corner at the early clk_scan arrival of the register nearest the corner's mean, as sign-off's reference pin gives it. Run 025 had budgeted only the scan_in ports, and sign-off found rst_cfg_n 8.2 to 12.2 ps short of hold at SS to FF. The stage also sizes the SRAM clock buffers 5 ps inside their window, with SLVT sizes allowed, and mends hold to 5 ps of slack rather than 0.

CANCEL_TAPS is 1. The first synthesis of the 1.1 RTL counts 72,855 logic cells at CANCEL_TAPS = 1 and 94,249 at 2 (run 024), against a plan of about 50,000, so 1 is the value that comes nearest. The RTL freeze of release 1.1 is commit 39a3c0b. Coverage is 99.5% of lines and 98.8% of branches, and CI holds both at 90%.

Figures of run 026 come from commit 47241ec and its database; bench, coverage and mutant figures from the sign-off run's checks of the same run; cell counts at first synthesis from run 024.

| Target | Limit | Release 1.1 (commit 47241ec) | Release 1.0 (commit 9e9d2d9) | Release 1.2, not signed off (run 029, flow inputs of commit 48357c3) |
|---|---|---|---|---|
| ECO cells added, removed, moved | goals 847, 382, 0 | | | 770, 382, 0 |
| ECO nets rerouted (sign-off) | goal at most 3,168 | | | 2,769 |
| Throughput, complex output samples per core cycle | at least 4 | 4.000 (bench run workload) | 4.000 | 4.000 |
| Frequency loop latency, core cycles | at most 22 | 21 (model: 21) | 21 | 21 |
| Setup, func, routed, SS | met | +16.5 ps | +11.2 ps | +15.3 ps |
| Setup, func, TT and FF; setup, shift, every corner | met | +127.2 ps TT, +173.5 ps FF; shift at least +4.17 ns | +126.0 ps TT, +172.9 ps FF; shift at least +4.1 ns | +127.2 ps TT, +173.5 ps FF; shift at least +4.18 ns |
| Hold, func, routed, SS / TT / FF | met | +43.2 / +26.3 / +13.8 ps | +41.8 / +24.9 / +14.8 ps | +41.9 / +19.8 / +9.7 ps |
| Hold, shift, routed, SS / TT / FF | met | +34.3 / +18.7 / +10.5 ps | +35.7 / +16.2 / +3.6 ps | +35.2 / +17.8 / +1.7 ps |
| Slew, capacitance, fanout | met | met at every corner | met at every corner | met at every corner |
| Clock skew per domain, all sinks, SS | at most 80 ps | 45.5 ps (clk_core), 9.7 (clk_adc), 13.8 (clk_cfg) | 38.6, 8.3, 52.9 ps | 48.8 ps (clk_core), 9.7 (clk_adc), 15.5 (clk_cfg) |
| Clock insertion delay, SS | at most 350 ps | 287.0 ps (clk_cfg), 280.0 (clk_core) | 298.3 ps (clk_core) | 298.1 ps (clk_cfg), 282.7 (clk_core) |
| SRAM clock pins against the register mean | 0 to 30 ps early | 18.7 to 12.0 ps early at SS, 19.2 to 9.7 at TT, 20.0 to 4.7 at FF | 18.3 to 7.5 ps early over the three corners | 18.8 to 10.3 ps early at SS, 19.7 to 7.3 at TT, 20.5 to 2.4 at FF |
| clk_cfg balanced to clk_core | plan: within 30 ps | 17.9 ps at SS | 5.9 ps at SS | 27.0 ps at SS |
| Hold buffers | under 8% of cell area | 4.16% (4,473 cells, 456.1 um2) | 3.12% (4,530 cells, 462.2 um2) | 4.15% (4,473 cells, 456.1 um2) |
| SLVT cells | at most 25% | 24.75% | 18.47% | 24.53% |
| Static IR drop per rail | at most 3% | VSS 1.34% (9.4 mV), VDD 1.06% | VSS 1.64%, VDD 1.03% | VSS 1.37% (9.6 mV), VDD 1.06% |
| Power at TT on the workload | none (estimate) | 69.7 mW | 80.9 mW | 69.8 mW |
| Router violations, overflow | none | none (route and ECO stages) | none | none at the ECO's router; sign-off's routing check finds 493 corner-spacing markers (open) |
| DRC, LVS, routing, macros, placement, grid, power, equivalence, gate simulation, size, structure, crossings, clocks, SDC, constrained, exceptions, corners, parasitics, electrical, goals | pass | pass (DRC on 62 of the die's 308 windows) | pass (DRC on 80 of 400 windows) | pass, except routing (493 corner-spacing markers) and DRC (209 corner-to-corner errors, M2.S.6 and M3.S.6), both open |
| RTL match | pass | pass | pass | pass |
| Scan shift through every chain of the routed netlist | pass | pass (8 chains, 838 or 839 flops, 6 lockup latches) | pass (970 or 971 flops) | pass (8 chains) |
| Outline | 1.6:1 at 52%; die at most 37,169 um2 | 219.456 x 137.430 um (30,160 um2), 54.03% routed | 243.648 x 152.550 um (37,169 um2), 54.57% | 1.1's outline, pins and placement unchanged, 54.14% routed |
| Synthesized cells | at most 99,187 (1.1 goal) | 78,427 (run 024) | 109,887 | 79,331 (patched RTL) |
| Logic cells at first synthesis, whole block | about 50,000 (estimate) | 72,855 (run 024) | 103,642 | not counted |
| Logic cells, decimators X and Y | | 7,136 and 7,110 | 16,781 and 16,764 | not counted |
| Logic cells, cancellers X and Y | | 9,840 and 9,750 | 13,217 and 13,227 | not counted |
| Logic cells, frequency detector | | 14,104 | 18,682 | not counted |
| Placed standard cells, cell area, routed | | 81,053, 10,953 um2 | 113,702, 14,803 um2 | 81,441, 10,984 um2 |
| Coverage of lines and branches | at least 90% | 99.5%, 98.8% | 99.5%, 98.7% | 100%, 99.6% (patched copy) |
| Mutants caught by the bench, all and control | 85% and 70% | 26 of 30 and 20 of 20 | 30 of 30 and 20 of 20 | 30 of 30 and 20 of 20 (patched copy) |

## Release 1.1: area recovery

Release 1.1 rewrites the half-band decimator (canonical signed-digit taps compressed into one carry-save pair), the image canceller (radix-4 digits of the taps shared by both samples, squarers at lag 0) and the frequency detector (squarers, rows at their own widths), so that each is equal to its 1.0 module at its ports, cycle for cycle, with the latency of 1.0. The locked bench passes on the 1.1 RTL. The decimator is proved equal to its 1.0 module (73 combinational checks after cutting both at their flops, in CI). The equivalence runs of the canceller and the detector do not finish, so their arithmetic rests on module simulations against 1.0 (`make equiv`, in CI), as the verification chapter lists. The plan derives the size of each unit. The outline was sized again at 52% from the 1.1 synthesis, with the bump array centred on it, and each polarization's decimator and canceller are fenced into their own half for global placement.

## Release

Release 1.1 is commit 47241ec. Its release run, `signoff run signoff/hfe.toml --release --out build/signoff/release`, judged run 026's database (`6_final.odb`, SHA-256 a3bc7d86...) and ended:

    SIGNOFF PASS hfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check passed (17 items) against runs/signoff.csv, which the closing run's `make signoff` wrote. What was run for the release: `make signoff` (the ECO, final stage, views, the sign-off run with --record and every project check) on top of run 025's stages, then the release run, then `make views` at the release commit so that the manifest names it with a clean checkout (`build/views/MANIFEST`: commit 47241ec, no changes; six models match the flat block within 1% of the period). What was not run: the DRC deck on the 246 windows that sign-off does not draw, the kit's LVS through the flow's `make lvs` (it fails as installed; sign-off's own LVS check passed) and a timing run of the block inside a modem top. One `make signoff` from an empty build folder then ran in run 027 and gave the same database file as run 026, which the release run had judged; the release run itself was not repeated. `make ci`, through `.ci/run` with an empty HOME in a fresh clone, passed at the release commit: 15 passed, 0 failed, the decimator's proof among them. The commits after 47241ec change only the README, the documents and the records.

### Release 1.0

Release 1.0 is commit 9e9d2d9, signed off on run 022 (`make signoff` at commit e0673f1 from an empty build folder, SIGNOFF PASS with 28 checks, and the release run at 9e9d2d9 with 29). To rebuild it, check out commit 9e9d2d9 into an empty folder, make `build/` empty, and run `make signoff` there; its README names the figures that the rebuild must give. Its views and figures stand in the column above.

## Exit criteria of the specification

| Exit criterion | State | Evidence |
|---|---|---|
| Sign-off passes at every corner in both modes | met: SIGNOFF PASS, 28 checks, slack at SS, TT and FF in func and shift | run 026, `build/signoff/hfe.txt` of `make signoff`; excerpt in runs/026-release-1.1-closing-run.rst; release run at commit 47241ec (`build/signoff/release/report.json`); the same database rebuilt from an empty build folder in run 027 (runs/027-release-1.1-clean-rebuild.rst) |
| A TT hold report on the routed design shows no violation | met: func +26.3 ps, shift +18.7 ps, no violation | run 026, `scripts/hold_tt.sh` (`build/own_checks/hold_tt.log`) |
| Cells added for hold repair under 8% of area | met: 4,473 cells, 456.1 um2, 4.16% of standard-cell area | run 026, `scripts/measure.sh hold_buffers` (`build/own_checks/hold_buffers.log`) |
| Frequency-loop latency within 22 cycles, lock held under a stepped IF offset | met: 21 cycles, lock held | bench run stepped_if, sign-off's bench check of run 026 |
| GDS, abstract, timing model and SDC of both modes from the signed-off database | met: written from run 026's database; six models match the flat block within 1% of the period | `make views` (`build/views/MANIFEST`, commit 47241ec, clean checkout) |

## Release 1.2: the canceller tap registers

Release 1.2 adds CANCEL_TAP_X (0x040) and CANCEL_TAP_Y (0x044), which give tap 0 of each image canceller, as a functional ECO on release 1.1's signed-off database (`6_final.odb`, SHA-256 a3bc7d86...), with 1.1's RTL and flow scripts left as they are. The RTL and bench changes are the patches in eco/, and `make tap_eco` applies them to a copy of the project, copies the fan-in cones of the 33 changed registers (the 32 bits of `u_regs.rsp_rdata` and `u_regs.rsp_error`, the other 7,275 registers proved equal) into the database, places and repairs them with every start cell locked, and routes the changed nets with every other wire held (flow chapter, "Functional ECO of release 1.2").

**Release 1.2 is not signed off, and release 1.1 remains the signed-off release.** Its second pass (run 029; placement with the flow inputs of commit 7df63dc, routing and final steps with those of 48357c3) ended `SIGNOFF FAIL hfe_eco (not signed off): 25 passed; failed: electrical, goals; open: routing, drc`. Electrical and goals failed only because their rows from run 028 were still in signoff/pending: the slew is met (the new nets are limited to 100 um) and the goals are met (770 cells added of at most 847, 382 removed, 0 moved, 2,769 nets rerouted of at most 3,168), and their rows were removed. Routing (493 corner-spacing markers on M2 to M4) and DRC (209 corner-to-corner errors, M2.S.6 and M3.S.6) stay open in signoff/pending: the ECO's router holds every other net as special wires and does not judge corner spacing against them. Three attempts missed: special wires (runs 028 and 029), every held shape as an obstruction (44 GB of the machine's 47 in the router's first pass, stopped), and the held shapes near the new nets as obstructions (92 violations stuck, then out of memory). Equiv, rtl, gatesim, bench, coverage, mutants, frozen, slack, clocks, crossings, power, ir and lvs pass, and every project check passes on the ECO's database, including the comparison of its abstract's pins with 1.1's (all 278 pins equal). The clk_cfg tree reads about 10 ps later at SS than in 1.1 (mean 290.0 ps against 280.0), within its limits. The release run of `signoff/hfe_eco.toml` was not made, since the configuration does not pass, and `make signoff` has not run end to end with the ECO from an empty build folder. The bench of the patched copy catches all 30 of sign-off's mutants (20 of 20 in control logic), and the main bench does too, so the four survivors of 1.1 are closed. The figures of the 1.2 column come from run 029 (runs/029-release-1.2-tap-eco-retry.rst).

![Routed layout of run 029, with the ECO's cells in black and its nets in red](runs/029-release-1.2-tap-eco-retry.png)

To rebuild release 1.1, run `make signoff` in a checkout of this repository with an empty build folder: its flow inputs are those of commit 47241ec, and run 027 showed that this gives 1.1's final database bit for bit. The same `make signoff` then applies the ECO (`make tap_eco`, which needs only 1.1's final database), writes release 1.2's views (`make views-eco`) and signs it off with `signoff/hfe_eco.toml`, running every project check on both databases. The ECO alone, on an existing 1.1 database, is `make tap_eco`.

## Open items

- Release 1.2 is not signed off: sign-off's routing check finds 493 corner-spacing markers and the DRC deck 209 corner-to-corner errors between the ECO's new wires and held ones (run 029, signoff/pending), after three routing attempts. The ECO's router cannot judge corner spacing against held special wires, and obstructions in their place exceed the machine's memory.
- The bench of release 1.2 does not read the taps at their saturation bound, which no stimulus at the ports reaches.
- Shift-mode hold at FF in release 1.2 is met by 1.7 ps (run 029).

- The DRC deck ran on 62 of the die's 308 windows, as sign-off draws them.
- The equivalence runs of the image canceller and the frequency detector against their 1.0 modules do not finish: the canceller's four sums and lag-0 correlation, and the detector's `square_i`, `fourth_i` and cross-sum stages stay undecided. Their arithmetic rests on module simulations against 1.0. The decimator's proof holds from any state in which the paired registers agree, such as the state after reset, not from an arbitrary power-up state.
- SLVT cells are 24.75% of the cells, 0.25 points under the limit of 25%, so a later repair has about 200 SLVT cells to spend.
- Hold in shift mode at FF is met by 10.5 ps, on the ADC FIFO's overflow toggle into its synchronizer on clk_cfg (run 026); a top whose flat timing reads hold a few ps worse than the block alone leaves little margin there.
- The ECO stage routes every signal net again from the repaired guides, because a router in a session of its own drew over the kept wires (run 019). Routing only the touched nets ran out of memory at 36 GB when tried on 1.0's database (run 023). The stage's routing takes 78 minutes at 8 threads (run 026).
- The clock script leaves the clock gates' own clock pins out of skew and insertion, since each is a node of its tree ahead of its registers.
- The placement check of CI accepts two kinds of check_setup items by name: the asynchronous reset ports, which the SDC bounds by set_max_delay to their synchronizers, and clk_scan, which case analysis keeps out of func mode. Any other item fails it.
- The FIFO's overflow toggle has no reset, because a write-side reset must not look like a fault. It is unknown in a four-state simulation until the first overflow, and STATUS.OVERFLOW stays 0 there.
- The rule that a new FIFO fault wins over a write of 1 to its STATUS bit in the same cycle is implemented but has no directed test, because the bench cannot place a fault on a given clk_cfg cycle.
- The one-tap image canceller improves the image rejection of the model from about -22.6 dB to about -27 dB. A second tap (CANCEL_TAPS = 2) would take release 1.1 to 94,249 logic cells.
- The cell counts of the plan were estimates. Release 1.1 holds 72,855 logic cells, still above the planned 50,000, and no size parameter value reaches 50,000.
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
