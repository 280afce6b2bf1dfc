# sanderling-hfe

sanderling-hfe is the receive front end of a coherent optical modem. It captures the real IF samples of two polarizations at 4.25 GS/s, mixes them to complex baseband with one parallel NCO and its SRAM tables, decimates by two with half-band filters, removes the image with an adaptive widely linear canceller, and hands two complex 10+10-bit samples per polarization per cycle to the equalizer. A fourth-power frequency detector and a PI loop filter steer the NCO to track IF drift. Firmware reaches the block over AXI4-Lite. The block is built flat on ASAP7 at 1.0625 GHz with four clocks, two modes and eight SRAM macros.

![Routed layout of run 019, cells coloured by unit](runs/019-closing-run.png)

## Status

The block is not signed off. The last whole sign-off run (run 019, `make signoff` at commit f947faa, from a rebuild on the fixed outline with the ECO stage in the path to the GDS) ended SIGNOFF FAIL with 27 checks passed and one failed: slack, on a single endpoint. Hold in shift mode misses by 9.2 ps at SS, 8.2 at TT and 8.8 at FF from the scan_in[0] port into the first flop of chain 0, which sits on the clk_adc tree; the ECO stage reads shift mode without its port budgets, so its repair does not see that path. Setup is met (+11.2 ps at SS), every slew, capacitance and fanout limit is met, and the die is the fixed 37,169 um2. The project's clock report fails at TT and FF on one SRAM clock pin (0.4 and 8.9 ps late), and its TT hold check on the same scan_in[0] path. The hand-off views were written from run 019's database and their six timing models match the flat block. Release 1.0 has not been made, since sign-off has not passed. signoff/pending lists every miss.

CANCEL_TAPS is 1. The first synthesis of the complete RTL counted 104,172 logic cells at CANCEL_TAPS = 1 and 130,275 at 2 (run 003), against a plan of about 50,000, so 1 is the value that comes nearest. The units other than the cancellers hold about 77,000 logic cells by themselves: the detector and the two half-band decimators are each two to three times their estimates. The current RTL gives 102,207 logic cells and 112,334 standard cells after the clock tree stage (run 009).

RTL freeze is declared from this commit, with the outline fixed at a die of 243.648 x 152.550 um (37,168 um2), which gave 52.0% starting utilization. Coverage is 99.5% of lines and 98.7% of branches, and CI holds both at 90%.

Figures of run 019 come from commit f947faa; bench and coverage figures from the sign-off run's bench, coverage and mutants checks of the same run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, complex output samples per core cycle | at least 4 | 4.000 | bench run workload |
| Frequency loop latency, core cycles | at most 22 | 21 (model: 21) | bench run stepped_if |
| Setup, func, routed, SS | met | +11.2 ps | run 019 |
| Setup, func, TT and FF; setup, shift, every corner | met | met | run 019 |
| Hold, func, routed, SS, TT and FF | met | met | run 019 |
| Hold, shift, routed | met | -9.2 ps at SS, -8.2 at TT, -8.8 at FF, on one endpoint (scan_in[0] port) | run 019 |
| Slew, capacitance, fanout | met | met at every corner | run 019 |
| Clock skew per domain, all sinks | at most 80 ps | 35.9 ps (clk_core, SS), 9.1 (clk_adc), 48.0 (clk_cfg) | run 019 |
| Clock insertion delay | at most 350 ps | 290.6 ps (clk_core, SS) | run 019 |
| SRAM clock pins against the register mean | 0 to 30 ps early | 21.5 to 13.1 ps early at SS, 17.4 early to 0.4 late at TT, 15.2 early to 8.9 late at FF | run 019 |
| clk_cfg balanced to clk_core | plan: within 30 ps | 6.8 ps at SS | run 019 |
| Hold buffers | under 8% of cell area | 3.14% (4,563 cells) | run 019 |
| SLVT cells | at most 25% | 18.45% | run 019 |
| Static IR drop per rail | at most 3% | worst rail 1.64% (11.5 mV), at 80.9 mW | run 019 |
| Router violations, overflow | none | none (route and ECO stages) | run 019 |
| DRC (80 of 400 windows), LVS, routing (no open, short or rule marker), macros, placement, grid, power, equivalence, gate simulation, size, structure, crossings, clocks, SDC, constrained, exceptions, corners, parasitics, electrical, goals | pass | pass | run 019 |
| RTL match | pass | pass | run 019 |
| Scan shift through every chain of the routed netlist | pass | pass (8 chains) | run 019 |
| Outline | 1.6:1 at 52%, die at most 37,169 um2 | 243.648 x 152.550 um die (37,169 um2), 54.57% utilization routed | run 019 |
| Logic cells at first synthesis | about 50,000 (estimate) | 104,172 at CANCEL_TAPS = 1 | run 003 |
| Coverage of lines and branches | at least 90% | 99.5%, 98.7% | sign-off coverage check |
| Mutants caught by the bench | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | sign-off mutants check |

## Exit criteria of the specification

| Exit criterion | State | Evidence |
|---|---|---|
| Sign-off passes at every corner in both modes | not met: SIGNOFF FAIL, slack only (one shift hold endpoint) | run 019, `build/signoff/hfe.txt` of `make signoff`; excerpt in runs/019-closing-run.rst |
| A TT hold report on the routed design shows no violation | func mode met; shift mode misses by 8.2 ps on one endpoint | run 019, `scripts/hold_tt.sh` (`build/own_checks/hold_tt.log`); excerpt in runs/019-closing-run.rst |
| Cells added for hold repair under 8% of area | met: 4,563 cells, 465.2 um2, 3.14% of standard-cell area | run 019, `scripts/measure.sh hold_buffers` (`build/own_checks/hold_buffers.log`) |
| Frequency-loop latency within 22 cycles, lock held under a stepped IF offset | met: 21 cycles, lock held | bench run stepped_if, sign-off's bench check of run 019 |
| GDS, abstract, timing model and SDC of both modes from the signed-off database | written from run 019's database (not signed off); six models match the flat block within 1% of the period | `make views` in run 019 (`build/views/MANIFEST`, commit f947faa) |

## Open items

- Hold in shift mode misses by 8.2 to 9.2 ps on one endpoint at every corner: the scan_in[0] port into u_adc_fifo.u_read_gray_sync.first_stage[0], the first flop of chain 0, on the clk_adc tree (run 019). The ECO stage reads shift mode without its port budgets, because reading them stopped OpenSTA in a trial (ORD-2018), so its hold repair did not see port paths. The 9 register crossings of run 018 are repaired. The ECO stage now gives the scan_in ports a shift-mode hold budget, and its repair closed the five scan_in paths with seven buffers before routing (run 020, commit 93a9571); that repair has not been routed and signed off yet.
- The ECO stage routes every signal net again from the repaired guides, because a router in a session of its own drew over the kept wires (run 019). It converges as the route stage does, in about 50 minutes.
- One SRAM clock pin is 0.4 ps late at TT and 8.9 ps late at FF against the window of 0 to 30 ps early (run 019); at SS every pin is inside it.
- The placer sets out the two polarization chains by itself, and they cross between decimator and canceller (run 016). The floorplan chapter describes the layout as placed.
- The DRC deck ran on 80 of the die's 400 windows, as sign-off draws them.
- The clock script leaves the clock gates' own clock pins out of skew and insertion, since each is a node of its tree ahead of its registers. With them, clk_core spans 140 ps (run 011).
- The placement check of CI accepts two kinds of check_setup items by name: the asynchronous reset ports, which the SDC bounds by set_max_delay to their synchronizers, and clk_scan, which case analysis keeps out of func mode. Any other item fails it.
- The FIFO's overflow toggle has no reset, because a write-side reset must not look like a fault. It is unknown in a four-state simulation until the first overflow, and STATUS.OVERFLOW stays 0 there.
- The rule that a new FIFO fault wins over a write of 1 to its STATUS bit in the same cycle is implemented but has no directed test, because the bench cannot place a fault on a given clk_cfg cycle.
- The one-tap image canceller improves the image rejection of the model from about -22.6 dB to about -27 dB. A second tap (CANCEL_TAPS = 2) would take the design to 130,275 logic cells.
- The cell counts of the plan were estimates and are far off: the detector and the decimators hold two to three times the estimated cells. No size parameter value reaches 50,000.
- The scan shift simulation cannot see two neighbours of one chain swapped, because the chain keeps its length and inversion count.

## Using the repository

| What | Command |
|---|---|
| Continuous integration checks (the test command) | `make ci` |
| Sign-off checks of the RTL and bench | `signoff run signoff/hfe.toml --only lock,design,bench,coverage,mutants --out build/signoff/function` |
| Flow through placement, the clock trees, routing and the GDS | `make place`, `make cts`, `make route`, `make final` |
| Repair of the routed design in both modes, in three sessions, read by the final stage | `make eco` |
| Whole sign-off run and the project's checks of the routed design | `make signoff` |
| Project checks of the routed design alone | `make own-checks` |
| Hand-off views (timing model per corner and mode, abstract, netlist, SPEF, SDC, GDS, model check, manifest) | `make views` |
| Four-state reset check | `make xcheck` |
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
