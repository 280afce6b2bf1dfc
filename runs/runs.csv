run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
001-synth-noabc,2026-12-21,57924f2,synth,-223.5,-156779,,,,16099.0,118997,flat with the generic ABC pass; CANCEL_TAPS 2; no wires
001-synth-noabc,2026-12-21,57924f2,synth,-205.0,-124897,,,,16106.1,118628,flat with -noabc (kept); CANCEL_TAPS 2; no wires
002-synth-by-unit,2026-12-21,57924f2,synth,-299.0,-60470,,,,17548.9,130958,by unit and flattened after ABC (kept); CANCEL_TAPS 2; no wires
003-first-synthesis,2026-12-21,57924f2,synth,-281.9,-29180,,,,14044.6,104172,CANCEL_TAPS 1; no wires
003-first-synthesis,2026-12-21,57924f2,synth,-310.5,-72351,,,,17451.5,130275,CANCEL_TAPS 2; no wires
004-first-placement,2026-12-21,57924f2,place,-216.1,-49162,,0.0996,,15041.2,104178,CANCEL_TAPS 1; ideal clocks; utilization 55%; gpl overflow 0.0996
005-placement-checks,2026-12-21,57924f2,place,,,,,,,,broken copy of the run 004 database; 12 planted faults and 12 checks failed
006-placement,2026-12-21,d1543c4,synth,-31.5,-136,,,,14054.5,102207,CANCEL_TAPS 1; no wires
006-placement,2026-12-21,d1543c4,synth,-146.3,-3467,,,,17433.5,127378,CANCEL_TAPS 2; no wires
006-placement,2026-12-21,d1543c4,place,-32.8,-286,-9.4,0.0995,,13978.6,102213,CANCEL_TAPS 1; ideal clocks; utilization 52%; gpl overflow 0.0995
007-cts-trial,2026-12-21,d1543c4,cts,-1.6,-3,-68.6,,,14816.1,102532,stock tree; after the repair in flow/post_cts.tcl; before it -338.0 ps
008-clock-trees,2026-12-21,cfb1f0e,cts,0.0,0,13.0,,,,,008a stock clustering and an uncommitted SRAM search; clk_core mean insertion 363 ps at SS; SRAM pins 18 to 75 ps late
008-clock-trees,2026-12-21,cfb1f0e,cts,0.0,0,13.0,,,,,008b clusters of 30 within 60 um and repeaters 80 um apart; mean insertion 330 ps; SRAM pins 18 to 85 ps late
009-sram-clock-taps,2026-12-21,8395898,cts,0.0,0,17.1,,,14641.2,112334,SRAM pins 33 early to 4 late at SS; skew 49 ps; 312 buffers on scan_en; hold cells 3.17%; SLVT 19.3%
010-first-route,2026-12-21,8395898,global_route,-36.9,-2567,,0,,,,no incremental repair; detailed routing at 26261 violations after its first pass
011-first-signoff,2026-12-21,8395898,signoff,-18.1,-87.6,-83.7,0,0,14641.2,112334,routed and extracted; func hold met at SS TT FF; shift hold -83.7 ps on ADC FIFO synchronizer inputs; 47 slew misses; DRC on 80 of 400 windows
012-top-straps,2026-12-21,8395898,ir,,,,,,,,static drop of run 011's database with M8 and M9 resistance scaled: VSS 5.76% as built; 2.97% at 2.5 times the top metal; 0.68% with ideal top layers
013-eco-trial,2026-12-22,8395898,eco_place,7.1,0,-21.5,,,,,ECO repair before routing on run 010's database: func setup met; shift hold -14.4 ps at SS and -21.5 at FF on 7 synchronizer inputs; 130 hold buffers; not routed
014-clean-rebuild,2026-12-22,9cdd264,signoff,-16.8,-34.3,-102.1,0,0,14633.9,112272,clean checkout to GDS and the whole sign-off run: SIGNOFF FAIL on rtl (register names) and a stale ir row; IR 1.70% VDD and 1.64% VSS; shift hold -102.1 ps; 9 slew misses; DRC on 80 of 400 windows
015-clock-structure,2026-12-22,7a93e4f,cts,28.5,0,,,,,,trial on run 014's placement: multiplexers locked at their pins; shift-mode clk_core minus clk_adc -3.7 ps after six buffers; SRAM pins 31.5 to 3.8 ps early (estimated); setup margin 30
016-floorplan-halves,2026-12-22,9cdd264,measure,-16.8,-34.3,,,,,,run 014's routed database: X and Y chains cross between decimator and canceller (6.7 mm each link); no failing endpoint on a crossing path
017-eco-routing-trial,2026-12-22,7a93e4f,eco,2.8,0,-45.0,,,,,repair on run 014's database as run 013; detailed routing stopped at 20% of its first pass at 34 GB
018-rebuild-clock-fixes,2026-12-22,414459a,signoff,9.6,0,-24.7,0,0,14795.9,113413,die 245.376 x 153.090 um (outline not held): SIGNOFF FAIL on stale rtl and setup rows and the die goal; shift hold -24.7 ps on 9 endpoints; 37 slew misses on data nets; rtl names match
019-closing-run,2026-12-22,f947faa,signoff,11.2,0,-9.2,0,0,14802.5,113692,fixed outline and ECO in the path to the GDS: SIGNOFF FAIL on slack only (one shift hold endpoint from scan_in[0]); electrical and goals pass
020-scan-in-budget-trial,2026-12-22,93a9571,eco,11.3,0,9.5,,,,,"repair on run 019's database with the scan_in hold budget in shift mode, through legalization only: 7 BUFx2 on five scan_in paths; shift hold +9.5 / +15.3 ps SS / FF in the ECO's timing"
021-sram-clock-corners,2026-12-22,d8598b6,cts,,,,,,,,clock tree stage with SRAM buffers tuned at both corners; stopped after its report: the snapshot banks 10 to 20 ps later at FF than at SS against the registers (wire from the leaf into the SRAM pin); bank 2 6.9 ps early slow and 12.9 late fast
022-closing-run,2026-12-23,e0673f1,signoff,11.2,0,3.6,0,0,14803.1,113702,rebuild with SRAM clock buffers at their pins tuned at both corners and the scan_in budget in the ECO: SIGNOFF PASS (28 passed); pending empty; every project check passes
022-release,2026-12-23,9e9d2d9,release,11.2,0,3.6,0,0,14803.1,113702,"release run on run 022's database: SIGNOFF PASS (29 passed, record check included); views rewritten at the release commit"
023-eco-touched-trial,2026-12-23,7d6f673,eco,,,,,,,,ECO routing of the 99 touched nets only on run 022's repaired database at 8 threads: router killed for lack of memory at 36 GB before 30% of its first pass; the full reroute is kept
024-release-1.1-synthesis,2026-12-23,eb2d4be,global_place,0.0,0,,,,10521.1,78427,first synthesis of the 1.1 RTL (78427 cells against 109887) and its outline 219.456 x 137.430 um; halves fences kept at global placement (chains 4 to 7% less wire and 40 ps more on their worst paths); floorplan IR 1.14% VDD and 1.69% VSS
025-release-1.1-route,2026-12-23,e10e5d7,eco,16.6,0,1.1,0,0,10948.8,81006,"routed with 0 violations and no overflow; ECO repair before its routing: setup +16.6 SS, hold func +42.3/+15.1, shift +1.1/+15.1 ps SS/FF; ECO routing, final and sign-off not finished at this record"
026-release-1.1-closing-run,2026-12-23,5183032,signoff,16.5,0,10.5,0,0,10953.3,81053,"ECO with every input's shift budget per corner as sign-off sets it, SRAM clock buffers 5 ps inside their window with SLVT sizes, hold mended to 5 ps: SIGNOFF PASS (28 passed); pending empty; every project check passes"
026-release,2026-12-23,47241ec,release,16.5,0,10.5,0,0,10953.3,81053,release run of release 1.1 on run 026's database; views rewritten at the release commit
027-release-1.1-clean-rebuild,2026-12-24,53bc0af,signoff,16.5,0,10.5,0,0,10953.3,81053,"make signoff from an empty build folder with the flow inputs of release 1.1: SIGNOFF PASS (28 passed); 6_final.odb equal bit for bit to run 026's; runs/signoff.csv unchanged; 4 h 22 min to the final database"
028-release-1.2-tap-eco,2026-12-24,7a1e02b,signoff,15.2,0,2.0,0,195,10981.6,81418,"tap ECO on release 1.1 database: 747 cells added, 382 removed, 0 moved, 2,666 nets rerouted; SIGNOFF FAIL hfe_eco on routing and DRC corner spacing, one slew and nets_rerouted"
029-release-1.2-tap-eco-retry,2026-12-24,48357c3,signoff,15.3,0,1.7,0,209,10984.3,81441,"tap ECO, second pass: 770 cells added, 382 removed, 0 moved, 2,769 nets rerouted; new nets limited to 100 um (slew met); two routing attempts with obstructions stopped (memory); SIGNOFF FAIL hfe_eco, routing and DRC corner spacing open (493 markers, 209 errors)"
030-release-1.2-new-layout,2026-12-25,5498ee4,signoff,15.5,0,14.6,0,0,11063.6,82198,"release 1.2 laid out anew from its RTL (tap registers, update gated by the STEP of the shift cycle), clk_cfg balanced to 7 ps at the tree stage: make final from an empty build folder in 2 h 12 min; SIGNOFF PASS (28 passed); clk_cfg - clk_core 27.2/22.7/18.7 ps at SS/TT/FF"
031-release-1.2-rebuild-caught-accesses,2026-12-26,790575e,signoff,15.5,0,14.6,0,0,11063.6,82198,"release 1.2 rebuilt from an empty build folder (same 6_final.odb as run 030, SHA-256 ea7bb03e); make signoff with the caught-access rounds of reset_cfg: SIGNOFF PASS (28 passed), gatesim 24 of 24, all 8 project checks"
