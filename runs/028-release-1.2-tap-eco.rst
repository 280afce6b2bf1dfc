028 Release 1.2 tap ECO on release 1.1's database
================================================

The first full pass of the functional ECO of release 1.2 (the canceller tap registers) on release 1.1's signed-off database (run 027's ``6_final.odb``, SHA-256 a3bc7d86), with the flow inputs of this commit's parent tree, at 8 threads. The stage's commands were run one at a time while the scripts were written, and the stamp of ``make tap_eco`` was written afterwards. Its sign-off run ends ``SIGNOFF FAIL hfe_eco``, so release 1.2 is not signed off and release 1.1 stays the signed-off release.

Cones
-----

``flow/eco_cones.py`` simulated both netlists over 4,096 biased patterns (4 registers differed), proved the rest with ``yosys-abc cec`` and replayed the counterexample::

   eco_cones: round 1: counterexample at u_regs.rsp_rdata[0] D   (and 28 more bits)
   eco_cones: round 2: the other 7275 endpoints are proved equal
   eco_cones: 715 cells of the new cone kept without its buffers and inverter pairs

A structural comparison first marked about 3,000 registers in units whose RTL did not change, because the patched synthesis renames and restructures them, so it was replaced by the simulation and proof.

Placement and repair
--------------------

The first trial estimated every net from the placement and showed hold misses of up to 43 ps on paths that the ECO does not touch, so the second reads the extracted wires back for every start net. Figures at the 33 changed registers, worst over both modes and corners::

   eco: start: worst setup slack at the changed registers 340.6 ps
   eco: repaired: worst setup slack at the changed registers 307.2 ps
   eco: repaired: worst hold slack at the changed registers 15.4 ps
   eco: cells added 747 (by Vt: R 567 L 180), cells removed 382

Routing
-------

With only the 1,238 changed nets routed and every other net held as special wires, 130 shorts on M2 stayed after eight passes, at the new cells' pins under held M2 wires. The nets whose M1 or M2 wires pass over a new cell (1,149) are routed as well, and six held nets that a second attempt left next to violations are named in ``eco/route_extra_nets.txt``. The third attempt ended clean in 42 minutes at 19 GB::

   [INFO DRT-0199]   Number of violations = 0.
   tap_eco_route: 2539 s: 2393 nets spliced into .../5_9_tap_eco_spliced.def

Sign-off
--------

::

   FAIL  routing      fail rules/Corner_Spacing/M2: 138, M3: 335, M4: 2
   FAIL  drc          fail rule/M2.S.6: 63, rule/M3.S.6: 132
   FAIL  electrical   fail slew/func/SS: worst tap_eco_cell_408/B 0.3537 ns (at most 0.32)
   FAIL  goals        fail nets_rerouted: 2666 (at most 2632)
   SIGNOFF FAIL hfe_eco (not signed off): 25 passed; failed: routing, drc, electrical, goals

Equiv, rtl, gatesim, bench (with the tap reads), coverage, mutants, frozen, slack, clocks, crossings, power, ir and lvs pass. The project checks on the ECO database all pass (clock_report, hold_tt, hold_buffers, vt_mix, utilization, check_abstract, compare_pins against 1.1's abstract, scan_shift, xcheck).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (run 026)
     - 1.2 trial (this run)
   * - cells added, removed, moved
     - 
     - 747, 382, 0
   * - nets rerouted (sign-off)
     - 
     - 2,666
   * - setup SS
     - +16.5 ps
     - +15.2 ps
   * - hold func SS / TT / FF
     - +43.2 / +26.3 / +13.8 ps
     - +42.3 / +20.4 / +10.3 ps
   * - hold shift SS / TT / FF
     - +34.3 / +18.7 / +10.5 ps
     - +36.4 / +18.4 / +2.0 ps
   * - SLVT share of cells
     - 24.75%
     - 24.54%
   * - hold buffers
     - 4.16%
     - 4.15%
   * - power, IR
     - 69.7 mW, 1.06% / 1.34%
     - 69.8 mW, 1.37% (worst rail)

The corner-spacing errors lie mostly around the register file, where the new and rerouted wires meet held ones. The likely cause is that the router did not judge corner spacing against special wires. The next step is to read the markers against the held shapes and either route the nets next to each marker again or check corner spacing in the session before the splice. The slew miss and the nets_rerouted count were not yet traced. The release run of ``signoff/hfe_eco.toml`` was not made.

.. image:: 028-release-1.2-tap-eco.png
