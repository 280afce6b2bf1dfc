012 Top strap trials for the VSS drop
=====================================

Run 011 read a static drop of 5.76% (40.3 mV) on VSS at the south-west snapshot bank, against the specification's 3%, with VDD at 2.21%. The cells around that bank (at 34, 31 um) were at 37 mV, so the drop was not local to the macro. These trials asked where the drop sits before any layout was changed.

Method
------

OpenROAD's static analysis (``analyze_power_grid``) of run 011's routed database (commit 8395898), with the same instance powers, layer resistances and VSS feed points that the routed design's sign-off run used, in a scratch session a trial, with only the sheet resistance of M8 and M9 (and in one trial M6 and M7) scaled. A lower sheet resistance stands for a wider or denser strap; the trials keep the via arrays of run 011, so they understate a real widening, which adds vias too.

Results
-------

.. list-table::
   :header-rows: 1

   * - trial
     - M8, M9 ohm/sq
     - M6, M7 ohm/sq
     - VSS worst drop
   * - run 011 as built (1.6 um every 12.288 um)
     - 0.401
     - 0.38, 0.401
     - 40.3 mV, 5.76%
   * - top straps 2.5 times the metal
     - 0.160
     - 0.38, 0.401
     - 20.8 mV, 2.97%
   * - top straps 2.75 times the metal
     - 0.146
     - 0.38, 0.401
     - 19.4 mV, 2.77%
   * - as above, M6 and M7 doubled
     - 0.146
     - 0.19, 0.20
     - 17.4 mV, 2.48%
   * - ideal top layers
     - 0.004
     - 0.38, 0.401
     - 4.7 mV, 0.68%

Decision
--------

The drop is almost all sideways in M8 and M9, between the VSS bumps, which the assumed bump grid puts at (50 + 50i, 50 + 50j) um, and the bank in the corner 25 um south and 35 um west of the nearest one. The deck allows M8 and M9 2 um wide at most (M8.W.5, M9.W.5), so a wider strap alone gives 1.25 times the metal. The straps are now 2 um wide and repeat every two band periods (6.144 um) in place of four, 2.5 times the metal of each rail, with VDD and VSS still one period apart (1.072 um between them, above the 1 um of M8.S.8 and M9.S.8). The M7 straps are unchanged. A bump then feeds three straps of its net under its pad in place of two: 42 VDD and 36 VSS feed points (commit 9cdd264). The trial at 2.5 times the metal reads 2.97%, at the limit, but the real grid also doubles the V7 and V8 arrays and the feed points, which that trial leaves out; the rebuilt design's sign-off run gives the figure.
