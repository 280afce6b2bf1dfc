# sanderling-hfe

sanderling-hfe is the receive front end of a coherent optical modem. It captures the real IF samples of two polarizations at 4.25 GS/s, mixes them to complex baseband with one parallel NCO and its SRAM tables, decimates by two with half-band filters, removes the image with an adaptive widely linear canceller, and hands two complex 10+10-bit samples per polarization per cycle to the equalizer. A fourth-power frequency detector and a PI loop filter steer the NCO to track IF drift. Firmware reaches the block over AXI4-Lite. The block is built flat on ASAP7 at 1.0625 GHz with four clocks, two modes and eight SRAM macros.

![Routed layout of run 030, cells coloured by unit](runs/030-release-1.2-new-layout.png)

## Status

Release 1.2, at commit 28f3b47, is the signed-off release. It adds two read-only registers, CANCEL_TAP_X (0x040) and CANCEL_TAP_Y (0x044), which give tap 0 of each image canceller, and it gates the canceller's tap update with the STEP held in the shift cycle, so that a CANCEL_STEP write of 0 or a reset of clk_cfg logic freezes the taps in any cycle. It is laid out anew from its RTL, on release 1.1's outline and with 1.1's flow, and its clk_cfg tree is balanced to clk_core within the timing plan's 30 ps at SS, TT and FF. Release 1.1 (commit 47241ec) and release 1.0 (commit 9e9d2d9) were signed off before it and stay as they were (see [Release](#release)).

Run 030 built every stage from an empty build folder (`make final` at commit 5e552d6, whose flow inputs are those of release 1.2), and `make signoff` at commit 5498ee4 on it ended SIGNOFF PASS with 28 checks and signoff/pending empty. Every project check run beside it on the same database passed: the clock report at SS, TT and FF, TT hold in both modes, hold buffers, Vt mix, utilization, the abstract, scan shift through all 8 chains and the four-state reset check. The six timing models match the flat block within 1% of each period. The run record is runs/030-release-1.2-new-layout.rst.

Run 031 built every stage again from an empty build folder on a new machine and produced the same final database, byte for byte (SHA-256 ea7bb03e...). `make signoff` on it at commit 790575e ended SIGNOFF PASS with 28 checks, and all 8 project checks passed. That commit adds rounds to the bench's reset_cfg run, in which rst_cfg_n catches an access that waits for the core, and then a core reset with the AXI port idle must answer nothing. Sign-off's gate simulation ran them on the final netlist. The RTL did not change. `.ci/run` with an empty HOME in a fresh clone of commit 9344b32 then passed 18 of 18 checks in 27 min. The run record is runs/031-release-1.2-rebuild-caught-accesses.rst.

The RTL of release 1.2 is frozen at commit e73d03c. CANCEL_TAPS is 1: the first synthesis of the 1.1 RTL counts 72,855 logic cells at CANCEL_TAPS = 1 and 94,249 at 2 (run 024), against a plan of about 50,000, so 1 is the value that comes nearest. Coverage is 100% of lines and 99.6% of branches, and CI holds both at 90%.

Figures of the 1.2 column come from run 030 (sign-off run and project checks of `make signoff` at commit 5498ee4, on the database of `make final` at commit 5e552d6); figures of the 1.1 column from run 026 and commit 47241ec; cell counts at first synthesis from `make reports REPORT_STAGE=1_synth` of runs 030 and 024.

| Target | Limit | Release 1.2 (run 030) | Release 1.1 (commit 47241ec) | Release 1.0 (commit 9e9d2d9) |
|---|---|---|---|---|
| Throughput, complex output samples per core cycle | at least 4 | 4.000 (bench run workload) | 4.000 | 4.000 |
| Frequency loop latency, core cycles | at most 22 | 21 (model: 21) | 21 | 21 |
| Setup, func, routed, SS | met | +15.5 ps | +16.5 ps | +11.2 ps |
| Setup, func, TT and FF; setup, shift, every corner | met | +121.4 ps TT, +169.8 ps FF; shift at least +4.15 ns | +127.2 ps TT, +173.5 ps FF; shift at least +4.17 ns | +126.0 ps TT, +172.9 ps FF; shift at least +4.1 ns |
| Hold, func, routed, SS / TT / FF | met | +37.6 / +27.9 / +14.6 ps | +43.2 / +26.3 / +13.8 ps | +41.8 / +24.9 / +14.8 ps |
| Hold, shift, routed, SS / TT / FF | met | +28.0 / +24.9 / +14.6 ps | +34.3 / +18.7 / +10.5 ps | +35.7 / +16.2 / +3.6 ps |
| Slew, capacitance, fanout | met | met at every corner | met at every corner | met at every corner |
| Clock skew per domain, all sinks, SS | at most 80 ps | 43.9 ps (clk_core), 11.6 (clk_adc), 10.7 (clk_cfg) | 45.5 ps (clk_core), 9.7 (clk_adc), 13.8 (clk_cfg) | 38.6, 8.3, 52.9 ps |
| Clock insertion delay, SS | at most 350 ps | 297.2 ps (clk_cfg), 286.9 (clk_core) | 287.0 ps (clk_cfg), 280.0 (clk_core) | 298.3 ps (clk_core) |
| SRAM clock pins against the register mean | 0 to 30 ps early | 20.3 to 13.3 ps early at SS, 16.0 to 10.2 at TT, 15.8 to 5.6 at FF | 18.7 to 12.0 ps early at SS, 19.2 to 9.7 at TT, 20.0 to 4.7 at FF | 18.3 to 7.5 ps early over the three corners |
| clk_cfg balanced to clk_core (mean register arrivals) | within 30 ps at SS, TT and FF | 27.2 ps at SS, 22.7 at TT, 18.7 at FF | 17.9 ps at SS (TT and FF not reported) | 5.9 ps at SS |
| Hold buffers | under 8% of cell area | 4.11% (4,453 cells, 454.5 um2) | 4.16% (4,473 cells, 456.1 um2) | 3.12% (4,530 cells, 462.2 um2) |
| SLVT cells | at most 25% | 24.92% | 24.75% | 18.47% |
| Static IR drop per rail | at most 3% | VDD 1.54% (10.8 mV), VSS 1.33% | VSS 1.34% (9.4 mV), VDD 1.06% | VSS 1.64%, VDD 1.03% |
| Power at TT on the workload | none (estimate) | 69.9 mW | 69.7 mW | 80.9 mW |
| Router violations, overflow | none | none (route and ECO stages) | none (route and ECO stages) | none |
| DRC, LVS, routing, macros, placement, grid, power, equivalence, gate simulation, size, structure, crossings, clocks, SDC, constrained, exceptions, corners, parasitics, electrical, goals | pass | pass (DRC on 62 of the die's 308 windows) | pass (DRC on 62 of the die's 308 windows) | pass (DRC on 80 of 400 windows) |
| RTL match | pass | pass | pass | pass |
| Scan shift through every chain of the routed netlist | pass | pass (8 chains, 838 or 839 flops, 4 lockup latches) | pass (8 chains, 838 or 839 flops, 6 lockup latches) | pass (970 or 971 flops) |
| Outline | 1.6:1 at 52%; die at most 37,169 um2 | 219.456 x 137.430 um (30,160 um2), 54.42% routed | 219.456 x 137.430 um (30,160 um2), 54.03% routed | 243.648 x 152.550 um (37,169 um2), 54.57% |
| Synthesized cells | at most 99,187 (1.1 goal) | 79,560 | 78,427 (run 024) | 109,887 |
| Logic cells at first synthesis, whole block | about 50,000 (estimate) | 73,841 (run 030) | 72,855 (run 024) | 103,642 |
| Logic cells, decimators X and Y | | 7,136 and 7,205 | 7,136 and 7,110 | 16,781 and 16,764 |
| Logic cells, cancellers X and Y | | 10,006 and 9,969 | 9,840 and 9,750 | 13,217 and 13,227 |
| Logic cells, frequency detector | | 14,251 | 14,104 | 18,682 |
| Placed standard cells, cell area, routed | | 82,198, 11,064 um2 | 81,053, 10,953 um2 | 113,702, 14,803 um2 |
| Coverage of lines and branches | at least 90% | 100%, 99.6% | 99.5%, 98.8% | 99.5%, 98.7% |
| Mutants caught by the bench, all and control | 85% and 70% | 30 of 30 and 20 of 20 | 26 of 30 and 20 of 20 | 30 of 30 and 20 of 20 |

## Release 1.2: the canceller tap registers and the freeze

CANCEL_TAP_X and CANCEL_TAP_Y give tap 0 of each canceller, real part in bits 31:16 and imaginary part in bits 15:0, sampled at the clk_cfg edge that loads the read data (interface chapter). No flop is added: the tap flops feed the register file's read multiplexer. The canceller gates its tap update with the STEP held in cycle t+1, the cycle whose STEP shifts the update, as the specification's Image canceller section states. The directed bench run freezes the taps 16 times by CANCEL_STEP writes and 16 times by rst_cfg_n, on both parities of the update cycle against clk_cfg, and fails on release 1.1's gating.

The timing plan balances the clk_cfg tree to the clk_core tree within 30 ps. The clock report fails above 30 ps at each of SS, TT and FF, and the tree stage balances the trees to 7 ps on estimated wires.

The functional ECO on release 1.1's database that first added the registers (runs 028 and 029) was not signed off, because its router did not judge corner spacing against the held wires, and the new layout replaces it. The ECO's scripts and patches stay in the tree (flow/eco_cones.py, flow/eco_design.py, flow/tap_eco.tcl, flow/tap_eco_route.py, flow/tap_eco_final.tcl, eco/ and signoff/hfe_eco.toml), outside make and CI; they run at commit e19a0bf (`make tap_eco` on a 1.1 database), whose README describes them.

The pins keep their edges and layers, but the flow places them along each edge after global placement, so several groups lie at other places than in release 1.1 (integration notes, "Placement and routing"). A top floorplanned for 1.1 must take release 1.2's abstract.

## Release 1.1: area recovery

Release 1.1 rewrites the half-band decimator (canonical signed-digit taps compressed into one carry-save pair), the image canceller (radix-4 digits of the taps shared by both samples, squarers at lag 0) and the frequency detector (squarers, rows at their own widths), so that each is equal to its 1.0 module at its ports, cycle for cycle, with the latency of 1.0. The locked bench passes on the 1.1 RTL. The decimator is proved equal to its 1.0 module (73 combinational checks after cutting both at their flops, in CI). The equivalence runs of the canceller and the detector do not finish, so their arithmetic rests on module simulations against 1.0 (`make equiv`, in CI), as the verification chapter lists. The plan derives the size of each unit. The outline was sized again at 52% from the 1.1 synthesis, with the bump array centred on it, and each polarization's decimator and canceller are fenced into their own half for global placement.

## Release

Release 1.2 is commit 28f3b47. Its release run, `signoff run signoff/hfe.toml --release --out build/signoff/release`, judged run 030's database (`6_final.odb`, SHA-256 ea7bb03e...) and ended:

    SIGNOFF PASS hfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check passed (17 items) against runs/signoff.csv, which run 030's `make signoff` wrote. What was run for the release: `make final` from an empty build folder and `make signoff` on it (views, the sign-off run with --record and every project check), then the release run, then `make views` at the release commit so that the manifest names it with a clean checkout (`build/views/MANIFEST`: commit 28f3b47, no changes; six models match the flat block within 1% of the period). `make ci`, through `.ci/run` with an empty HOME in a fresh clone, passed at the release commit: 16 passed, 0 failed. What was not run: the DRC deck on the 246 windows that sign-off does not draw, the kit's LVS through the flow's `make lvs` (it fails as installed; sign-off's own LVS check passed), a comparison of the pins with release 1.1's abstract, and a timing run of the block inside a modem top. The commits after 28f3b47 change no RTL, flow script or constraint. Besides the README, the documents and the records, commit 790575e adds bench rounds and CI checks, which run 031 signed off on the same database.

### Release 1.1

Release 1.1 is commit 47241ec. Its release run, `signoff run signoff/hfe.toml --release --out build/signoff/release`, judged run 026's database (`6_final.odb`, SHA-256 a3bc7d86...) and ended:

    SIGNOFF PASS hfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check passed (17 items) against runs/signoff.csv, which the closing run's `make signoff` wrote. What was run for the release: `make signoff` (the ECO, final stage, views, the sign-off run with --record and every project check) on top of run 025's stages, then the release run, then `make views` at the release commit so that the manifest names it with a clean checkout (`build/views/MANIFEST`: commit 47241ec, no changes; six models match the flat block within 1% of the period). What was not run: the DRC deck on the 246 windows that sign-off does not draw, the kit's LVS through the flow's `make lvs` (it fails as installed; sign-off's own LVS check passed) and a timing run of the block inside a modem top. One `make signoff` from an empty build folder then ran in run 027 and gave the same database file as run 026, which the release run had judged; the release run itself was not repeated. `make ci`, through `.ci/run` with an empty HOME in a fresh clone, passed at the release commit: 15 passed, 0 failed, the decimator's proof among them. The commits after 47241ec change only the README, the documents and the records.

### Release 1.0

Release 1.0 is commit 9e9d2d9, signed off on run 022 (`make signoff` at commit e0673f1 from an empty build folder, SIGNOFF PASS with 28 checks, and the release run at 9e9d2d9 with 29). To rebuild it, check out commit 9e9d2d9 into an empty folder, make `build/` empty, and run `make signoff` there; its README names the figures that the rebuild must give. Its views and figures stand in the column above.

## Exit criteria of the specification

| Exit criterion | State | Evidence |
|---|---|---|
| Sign-off passes at every corner in both modes | met: SIGNOFF PASS, 28 checks, slack at SS, TT and FF in func and shift | run 030, `build/signoff/hfe.txt` of `make signoff`; excerpt in runs/030-release-1.2-new-layout.rst; release run at commit 28f3b47 (`build/signoff/release/report.json`) |
| A TT hold report on the routed design shows no violation | met: func +27.9 ps, shift +24.9 ps, no violation | run 030, `scripts/hold_tt.sh` (`build/own_checks/hold_tt.log`) |
| Cells added for hold repair under 8% of area | met: 4,453 cells, 454.5 um2, 4.11% of standard-cell area | run 030, `scripts/measure.sh hold_buffers` (`build/own_checks/hold_buffers.log`) |
| Frequency-loop latency within 22 cycles, lock held under a stepped IF offset | met: 21 cycles, lock held | bench run stepped_if, sign-off's bench check of run 030 |
| GDS, abstract, timing model and SDC of both modes from the signed-off database | met: written from run 030's database; six models match the flat block within 1% of the period | `make views` (`build/views/MANIFEST`, commit 28f3b47, clean checkout) |

## Rebuilding

To rebuild release 1.2, run `make signoff` in a checkout of this repository with an empty build folder. Run 030 took 2 h 12 min to the final database and 16 min more for sign-off, the views and the project checks, at 8 threads on a machine with 15 cores and 47 GB. To rebuild release 1.1, check out commit 47241ec into an empty folder and run `make signoff` there; run 027 showed that this gives 1.1's final database bit for bit.

## Open items

- The clk_cfg tree meets the plan's 30 ps against clk_core by 2.8 ps at SS (27.2 ps). The tree stage balances on estimated wires, to -4.4 ps in run 030, and the routed clk_cfg tree came out 22.8 ps later against clk_core than estimated. At TT and FF the balance has 7.3 and 11.3 ps in hand.
- The pins of release 1.2 lie at other places along their edges than 1.1's, because the flow places them after global placement. They were not compared with 1.1's abstract, which was not rebuilt on this machine.
- The bench does not read the taps at their saturation bound, which no stimulus at the ports reaches.
- The reset_cfg rounds of caught accesses catch an access only because rst_cfg_n falls right after its handshake, before the core answers. The ports cannot show that the access was caught. `tests/bench_fault.sh` in CI fails if the round stops catching a planted fault (the reset of the SNAP_DATA_LO wait flag removed). The same faults in the TABLE_DATA and SNAP_CONTROL wait flags were run by hand only.
- The DRC deck ran on 62 of the die's 308 windows, as sign-off draws them.
- The equivalence runs of the image canceller and the frequency detector against their 1.0 modules do not finish: the canceller's four sums and lag-0 correlation, and the detector's `square_i`, `fourth_i` and cross-sum stages stay undecided. Their arithmetic rests on module simulations against 1.0. The decimator's proof holds from any state in which the paired registers agree, such as the state after reset, not from an arbitrary power-up state.
- SLVT cells are 24.92% of the cells, 0.08 points under the limit of 25%, so a later repair has about 65 SLVT cells to spend (run 030).
- Hold at FF is met by 14.6 ps in both modes, into the write data pins of a snapshot bank (run 030); a top whose flat timing reads hold a few ps worse than the block alone leaves little margin there.
- The ECO stage routes every signal net again from the repaired guides, because a router in a session of its own drew over the kept wires (run 019). Routing only the touched nets ran out of memory at 36 GB when tried on 1.0's database (run 023). The stage's routing took 33 minutes at 8 threads in run 030.
- The clock script leaves the clock gates' own clock pins out of skew and insertion, since each is a node of its tree ahead of its registers.
- The placement check of CI accepts two kinds of check_setup items by name: the asynchronous reset ports, which the SDC bounds by set_max_delay to their synchronizers, and clk_scan, which case analysis keeps out of func mode. Any other item fails it.
- The FIFO's overflow toggle has no reset, because a write-side reset must not look like a fault. It is unknown in a four-state simulation until the first overflow, and STATUS.OVERFLOW stays 0 there.
- The rule that a new FIFO fault wins over a write of 1 to its STATUS bit in the same cycle is implemented but has no directed test, because the bench cannot place a fault on a given clk_cfg cycle.
- The one-tap image canceller improves the image rejection of the model from about -22.6 dB to about -27 dB. A second tap (CANCEL_TAPS = 2) took release 1.1 to 94,249 logic cells (run 024).
- The cell counts of the plan were estimates. Release 1.2 holds 73,841 logic cells (release 1.1 72,855), still above the planned 50,000, and no size parameter value reaches 50,000.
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
