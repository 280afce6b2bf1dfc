# sanderling-hfe

sanderling-hfe is the receive front end of a coherent optical modem. It captures the real IF samples of two polarizations at 4.25 GS/s, mixes them to complex baseband with one parallel NCO and its SRAM tables, decimates by two with half-band filters, removes the image with an adaptive widely linear canceller, and hands two complex 10+10-bit samples per polarization per cycle to the equalizer. A fourth-power frequency detector and a PI loop filter steer the NCO to track IF drift. Firmware reaches the block over AXI4-Lite. The block is built flat on ASAP7 at 1.0625 GHz with four clocks, two modes and eight SRAM macros.

![Routed layout, cells coloured by unit](runs/014-clean-rebuild.png)

## Status

The design has been rebuilt from a clean checkout to a routed GDS at full size, and the whole sign-off run has been made on it in one piece (run 014). It is not signed off: the verdict is SIGNOFF FAIL. Setup misses by 16.8 ps on 9 endpoints at SS, hold misses in shift mode on the ADC FIFO's crossings into clk_core, and 9 pins miss their slew limit. The rtl check fails on register names that synthesis renumbers, not on function, and ir fails only because its pending row was still listed, since the wider top straps brought both rails under 1.8%. Every miss is listed in signoff/pending. The figures below come from commit 9cdd264 (RTL, constraints and flow up to the GDS, as rebuilt at commit 18fa665) and the runs named in the table. An ECO stage on the routed design exists (``make eco``) and repaired setup and slew in trials, but it has not yet run through its routing, so the final stage does not use it.

CANCEL_TAPS is 1. The first synthesis of the complete RTL counted 104,172 logic cells at CANCEL_TAPS = 1 and 130,275 at 2 (run 003), against a plan of about 50,000, so 1 is the value that comes nearest. The units other than the cancellers hold about 77,000 logic cells by themselves: the detector and the two half-band decimators are each two to three times their estimates. The current RTL gives 102,207 logic cells and 112,334 standard cells after the clock tree stage (run 009).

RTL freeze is declared from this commit, with the outline fixed at a die of 243.648 x 152.550 um (37,168 um2), which gave 52.0% starting utilization. Coverage is 99.5% of lines and 98.7% of branches, and CI holds both at 90%.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, complex output samples per core cycle | at least 4 | 4.000 | bench run workload |
| Frequency loop latency, core cycles | at most 22 | 21 (model: 21) | bench run stepped_if |
| Setup, func, routed, SS | met | -16.8 ps on 9 endpoints, TNS -34.3 ps | run 014 |
| Setup, func, TT and FF; setup, shift, every corner | met | met (191.0 ps at TT) | run 014 |
| Hold, func, routed, SS, TT and FF | met | 39.8, 23.7 and 11.6 ps | run 014 |
| Hold, shift, routed | met | -102.1 ps at SS, -79.7 at TT, -68.3 at FF, on 9 to 37 endpoints | run 014 |
| Slew, capacitance, fanout | met | 9 pins over their slew limit at SS, 5 at TT | run 014 |
| Clock skew per domain, all sinks | at most 80 ps | 40.6 ps (clk_core, SS), 6.7 (clk_adc), 8.5 (clk_cfg) | run 014 |
| Clock insertion delay | at most 350 ps | 286.4 ps (clk_core, SS) | run 014 |
| SRAM clock pins against the register mean | 0 to 30 ps early | 25.4 ps early to 8.5 ps late at SS, 17.7 early to 8.2 late at FF | run 014 |
| clk_cfg balanced to clk_core | plan: within 30 ps | 3.4 ps at SS | run 014 |
| Hold buffers | under 8% of cell area | 3.26% (4,679 cells) | run 014 |
| SLVT cells | at most 25% | 19.2% | run 014 |
| Static IR drop per rail | at most 3% | VDD 1.70%, VSS 1.64%, at 80.9 mW | run 014 |
| Router violations, overflow | none | none | run 014 |
| DRC (80 of 400 windows), LVS, routing (no open, short or rule marker), macros, placement, grid, power, equivalence, gate simulation, size, structure, crossings, clocks, SDC, constrained, exceptions, corners, parasitics, goals | pass | pass | run 014 |
| RTL match | pass | fails on names: 525 of 8,306 registers differ, bits renumbered by synthesis | run 014 |
| Scan shift through every chain of the routed netlist | pass | pass (8 chains of 970 or 971 flops, 6 lockup latches) | run 014 |
| Outline | 1.6:1 at 52% | 243.648 x 152.550 um die, 52.03% at the floorplan, 54.1% routed | runs 006, 014 |
| Logic cells at first synthesis | about 50,000 (estimate) | 104,172 at CANCEL_TAPS = 1 | run 003 |
| Coverage of lines and branches | at least 90% | 99.5%, 98.7% | sign-off coverage check |
| Mutants caught by the bench | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | sign-off mutants check |

## Open items

- Setup in func mode misses by 16.8 ps on 9 endpoints at SS (run 014). The ECO stage (``make eco``, ``flow/eco.tcl``) times the routed design in both modes on its extracted wires and read the same slack as sign-off to 0.1 ps; in trials on run 010's database it brought setup to +7.1 ps and cleared the slew misses before routing (run 013). Its routing part has not run yet, so the final stage still reads the router's database.
- Hold in shift mode misses by up to 102.1 ps on the ADC FIFO's Gray pointer, acknowledge and read-data paths into clk_core flops (run 014). In shift mode clk_scan clocks both trees, and the clk_adc tree is about 100 ps ahead of clk_core at SS. The ECO's hold repair is bounded by the crossings' 300 ps max_delay in func mode and left -35.8 ps at FF (run 013). clk_adc is to be balanced to clk_core in the clock tree stage, as clk_cfg already is.
- 9 pins miss their slew limit at SS (run 014): the select inputs of the three scan clock multiplexers, which the scan_mode inverter drives across the die. Case analysis keeps the resizer off that net. The ECO stage frees it for its repair.
- Sign-off's rtl check fails on 525 of 8,306 registers (run 014). Yosys infers the cancellers' and the detector's register arrays as memories, drops the constant bit 0 of each carry word and numbers the remaining bits from 0, so a carry flop holds the RTL bit above its name. A side-by-side simulation of the X canceller found no difference at the outputs, and gate simulation passes on both netlists. Mapping the arrays to flops before optimization keeps the names, and needs a new synthesis.
- The SRAM clock pins miss their window of 0 to 30 ps early by up to 8.5 ps at SS and 8.2 ps at FF (run 014). The ECO stage sizes the SRAM clock buffers at both corners, which brought seven of eight inside the window in a trial (run 013). The eighth needs an earlier tap.
- In run 014 sign-off failed its ir check only on the pending row of the VSS drop, which the wider top straps had fixed (1.64%). The row is removed from signoff/pending.
- The DRC deck ran on 80 of the die's 400 windows, as sign-off draws them.
- The clock script leaves the clock gates' own clock pins out of skew and insertion, since each is a node of its tree ahead of its registers. With them, clk_core spans 140 ps (run 011).
- The placer does not keep polarization X in the north half and Y in the south half, as the floorplan plans: the two chains cross (runs 006 and 009). The macros, pins and bands are as planned.
- The three clock multiplexers end the clock tree stage 50 to 110 um from their pins, although ``flow/pre_cts.tcl`` moves them to the pins and the stage's legalizations move no cell more than 11 um (run 009). The cause has not been found.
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
| Repair of the routed design in both modes (not yet read by the final stage) | `make eco` |
| Whole sign-off run and the project's checks of the routed design | `make signoff` |
| Project checks of the routed design alone | `make own-checks` |
| Hand-off views (timing model per corner, abstract, netlist, SPEF, SDC, GDS) | `make views` |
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
