# sanderling-hfe

sanderling-hfe is the receive front end of a coherent optical modem. It captures the real IF samples of two polarizations at 4.25 GS/s, mixes them to complex baseband with one parallel NCO and its SRAM tables, decimates by two with half-band filters, removes the image with an adaptive widely linear canceller, and hands two complex 10+10-bit samples per polarization per cycle to the equalizer. A fourth-power frequency detector and a PI loop filter steer the NCO to track IF drift. Firmware reaches the block over AXI4-Lite. The block is built flat on ASAP7 at 1.0625 GHz with four clocks, two modes and eight SRAM macros.

![Clock tree stage, cells coloured by unit](runs/009-sram-clock-taps.png)

## Status

The design has been taken through the clock trees and global routing at full size, and the RTL is frozen. It is not signed off: detailed routing, the GDS, the hand-off views and the whole sign-off run have not completed. The figures below come from commit 8395898 (RTL, constraints and flow) and the runs named in the table. The bench, coverage and mutant figures come from the commit that adds this README.

CANCEL_TAPS is 1. The first synthesis of the complete RTL counted 104,172 logic cells at CANCEL_TAPS = 1 and 130,275 at 2 (run 003), against a plan of about 50,000, so 1 is the value that comes nearest. The units other than the cancellers hold about 77,000 logic cells by themselves: the detector and the two half-band decimators are each two to three times their estimates. The current RTL gives 102,207 logic cells and 112,334 standard cells after the clock tree stage (run 009).

RTL freeze is declared from this commit, with the outline fixed at a die of 243.648 x 152.550 um (37,168 um2), which gave 52.0% starting utilization. Coverage is 99.5% of lines and 98.7% of branches, and CI holds both at 90%.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, complex output samples per core cycle | at least 4 | 4.000 | bench run workload |
| Frequency loop latency, core cycles | at most 22 | 21 (model: 21) | bench run stepped_if |
| Setup after the clock tree, SS, func, estimated wires | met | met, 8.9 ps over the 10 ps repair margin | run 009 |
| Hold after the clock tree, FF, estimated wires | met | met, 17 ps | run 009 |
| Setup at global route, SS, func | met | -36.9 ps, TNS -2,567 ps | run 010 |
| Setup and hold, both modes, SS and FF, routed and extracted | met | open (not yet routed) | |
| Hold at TT, routed | met | open (not yet routed) | |
| Clock skew per domain, all sinks | at most 80 ps | 49.2 ps (clk_core, SS), 9.6 (clk_adc), 11.8 (clk_cfg), estimated wires | run 009 |
| Clock insertion delay | at most 350 ps | 326.5 ps (clk_core, SS), estimated wires | run 009 |
| SRAM clock pins against the register mean | 0 to 30 ps early | 33 ps early to 4 ps late at SS, 23 early to 23 late at FF | run 009 |
| clk_cfg balanced to clk_core | plan: within 30 ps | 0.8 ps at SS | run 009 |
| Hold buffers | under 8% of cell area | 3.17% (4,557 cells) after the clock tree | run 009 |
| SLVT cells | at most 25% | 19.3% after the clock tree | run 009 |
| Static IR drop per rail | at most 3% | open (not yet routed) | |
| Global routing overflow | none | none (M2 40% used) | run 010 |
| Outline | 1.6:1 at 52% | 243.648 x 152.550 um die, 52.03% at the floorplan, 54.1% after the tree | runs 006, 009 |
| Logic cells at first synthesis | about 50,000 (estimate) | 104,172 at CANCEL_TAPS = 1 | run 003 |
| Coverage of lines and branches | at least 90% | 99.5%, 98.7% | sign-off coverage check |
| Mutants caught by the bench | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | sign-off mutants check |

## Open items

- Detailed routing of the first full pass had not finished at this commit: after its first pass it held 26,261 violations, most of them end-of-line keep-out and spacing on M2, and it was still converging. The GDS, the hand-off views (``make views``), the whole sign-off run, the project's checks of the routed design (``make own-checks``) and ``make signoff`` from a clean checkout have therefore not run, and signoff/pending does not exist yet.
- Setup at global route is -36.9 ps at SS, against 8.9 ps of slack at the clock tree stage with estimated wires. The repair after global routing is skipped because its ``repair_design`` took about 40 ms a net (run 010), so the misses left after routing need an ECO stage, which does not exist yet.
- The SRAM clock pins miss their window of 0 to 30 ps early by up to 4 ps at SS and 23 ps at FF (run 009), because the drive of the SRAM clock buffer does the fine step and the drives scale differently over the corners.
- The clock script leaves the clock gates' own clock pins out of skew and insertion, since each is a node of its tree ahead of its registers. With them, clk_core spans 140 ps.
- The placer does not keep polarization X in the north half and Y in the south half, as the floorplan plans: the two chains cross (runs 006 and 009). The macros, pins and bands are as planned.
- The three clock multiplexers end the clock tree stage 50 to 110 um from their pins, although ``flow/pre_cts.tcl`` moves them to the pins and the stage's legalizations move no cell more than 11 um (run 009). The cause has not been found. The port nets are therefore long, and the inverter of scan_mode, near the north pins, drives the select inputs of all three with slews of up to 672 ps at global route. In func mode the select is constant, but sign-off's electrical check will see the slews.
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
