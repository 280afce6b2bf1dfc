# sanderling-hfe

sanderling-hfe is the receive front end of a coherent optical modem. It captures the real IF samples of two polarizations at 4.25 GS/s, mixes them to complex baseband with one parallel NCO and its SRAM tables, decimates by two with half-band filters, removes the image with an adaptive widely linear canceller, and hands two complex 10+10-bit samples per polarization per cycle to the equalizer. A fourth-power frequency detector and a PI loop filter steer the NCO to track IF drift. Firmware reaches the block over AXI4-Lite. The block is built flat on ASAP7 at 1.0625 GHz with four clocks, two modes and eight SRAM macros.

![Routed layout, cells coloured by unit](runs/010-first-route.png)

## Status

The design has been routed to a GDS at full size, and the RTL is frozen. It is not signed off. Sign-off has been run on the routed design in groups, not yet as one whole run: setup misses by 18 ps on 9 endpoints at SS, hold misses in shift mode on the ADC FIFO's synchronizer inputs, and 47 pins miss their slew limit. The VSS drop at one corner bank is 5.76% against 3%. Every miss is listed in signoff/pending. The figures below come from commit 8395898 (RTL, constraints and flow) and the runs named in the table. The bench, coverage and mutant figures come from the commit that adds this README.

CANCEL_TAPS is 1. The first synthesis of the complete RTL counted 104,172 logic cells at CANCEL_TAPS = 1 and 130,275 at 2 (run 003), against a plan of about 50,000, so 1 is the value that comes nearest. The units other than the cancellers hold about 77,000 logic cells by themselves: the detector and the two half-band decimators are each two to three times their estimates. The current RTL gives 102,207 logic cells and 112,334 standard cells after the clock tree stage (run 009).

RTL freeze is declared from this commit, with the outline fixed at a die of 243.648 x 152.550 um (37,168 um2), which gave 52.0% starting utilization. Coverage is 99.5% of lines and 98.7% of branches, and CI holds both at 90%.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, complex output samples per core cycle | at least 4 | 4.000 | bench run workload |
| Frequency loop latency, core cycles | at most 22 | 21 (model: 21) | bench run stepped_if |
| Setup, func, routed, SS | met | -18.1 ps on 9 endpoints, TNS -87.6 ps | run 011 |
| Setup, shift, routed, SS and FF | met | met | run 011 |
| Hold, func, routed, SS, TT and FF | met | met (24.5 ps at TT) | run 011 |
| Hold, shift, routed | met | -83.7 ps at SS, -64.6 at TT, -55.5 at FF, on 8 to 14 endpoints | run 011 |
| Slew, capacitance, fanout | met | 47 pins over their slew limit at SS | run 011 |
| Clock skew per domain, all sinks | at most 80 ps | 48.1 ps (clk_core, SS), 9.4 (clk_adc), 14.8 (clk_cfg) | run 011 |
| Clock insertion delay | at most 350 ps | 286.3 ps (clk_core, SS) | run 011 |
| SRAM clock pins against the register mean | 0 to 30 ps early | 32 ps early to 5.8 ps late at SS, 22 early to 11.4 late at FF | run 011 |
| clk_cfg balanced to clk_core | plan: within 30 ps | 6.1 ps at SS | run 011 |
| Hold buffers | under 8% of cell area | 3.17% (4,557 cells) | run 011 |
| SLVT cells | at most 25% | 19.3% | run 011 |
| Static IR drop per rail | at most 3% | VSS 5.76% at the south-west snapshot bank, VDD met, at 81.0 mW | run 011 |
| Router violations, overflow | none | none | run 010 |
| DRC (80 of 400 windows), LVS, routing (no open, short or rule marker), macros, placement, grid, power, equivalence, size, structure, crossings, clocks, SDC, constrained, exceptions, corners, parasitics | pass | pass | run 011 |
| RTL match, gate simulation | pass | not complete at this commit | |
| Scan shift through every chain of the routed netlist | pass | pass (8 chains of 970 or 971 flops, 6 lockup latches) | run 011 |
| Outline | 1.6:1 at 52% | 243.648 x 152.550 um die, 52.03% at the floorplan, 54.1% routed | runs 006, 011 |
| Logic cells at first synthesis | about 50,000 (estimate) | 104,172 at CANCEL_TAPS = 1 | run 003 |
| Coverage of lines and branches | at least 90% | 99.5%, 98.7% | sign-off coverage check |
| Mutants caught by the bench | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | sign-off mutants check |

## Open items

- The whole sign-off run has not been made in one piece. The timing, logic, layout and deck groups were run separately on the routed design (run 011), and the RTL match, gate simulation, goals and record checks had not completed at this commit. The DRC deck ran on 80 of the die's 400 windows, as sign-off draws them. ``make views`` and ``make signoff`` from a clean checkout have not run.
- Setup in func mode misses by 18.1 ps on 9 endpoints at SS (run 011). The repair after global routing is skipped because its ``repair_design`` took about 40 ms a net (run 010), and the ECO stage on the routed database that should repair what is left does not exist yet.
- Static IR drop on VSS is 5.76% (40.3 mV) at the snapshot bank in the south-west corner at 81.0 mW, against 3% (run 011). VDD meets its limit.
- Hold in shift mode misses by up to 83.7 ps on the ADC FIFO's Gray pointer and acknowledge paths into their synchronizers (run 011). In shift mode clk_scan clocks both trees, which lie about 90 ps apart, and the flow repairs hold in func mode only, where these paths are false for hold.
- The SRAM clock pins miss their window of 0 to 30 ps early by up to 5.8 ps at SS and 11.4 ps at FF after routing (run 011), because the drive of the SRAM clock buffer does the fine step and the drives scale differently over the corners.
- The clock script leaves the clock gates' own clock pins out of skew and insertion, since each is a node of its tree ahead of its registers. With them, clk_core spans 140 ps.
- The placer does not keep polarization X in the north half and Y in the south half, as the floorplan plans: the two chains cross (runs 006 and 009). The macros, pins and bands are as planned.
- The three clock multiplexers end the clock tree stage 50 to 110 um from their pins, although ``flow/pre_cts.tcl`` moves them to the pins and the stage's legalizations move no cell more than 11 um (run 009). The cause has not been found. The port nets are therefore long, and the inverter of scan_mode, near the north pins, drives the select inputs of all three with slews of up to 615 ps at SS, which sign-off's electrical check fails (run 011).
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
