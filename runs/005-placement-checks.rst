005 Placement checks on a broken database
=========================================

``flow/check_place.tcl``, which ``make ci-flow`` runs, was given a copy of the ``3_3_place_gp.odb`` of run 004 that was broken in every way the check looks for, and a copy of ``constraints/func.sdc`` with two added constraints that name nothing:

- ``u_nco.u_table_1.u_macro`` unfixed and turned to R90, where it overlaps ``u_nco.u_table_0.u_macro``
- ``u_nco.u_table_2.u_macro`` unfixed and moved beyond the east edge of the core
- the global connection rules deleted and the VSS pin of one flop disconnected
- every special wire of VDD deleted
- the scan input of one flop on chain 6 disconnected
- ``set_input_delay`` on ``adc_z_data*`` and ``set_false_path -to`` ``u_missing_unit.state*``

Tool output
-----------

::

   FAIL sdc matches: 3 constraints in func_bad.sdc match nothing
     [WARNING STA-0366] port 'adc_z_data*' not found.
     [WARNING STA-0349] instance 'u_missing_unit.state*' not found.
     [WARNING STA-0473] no valid objects specified for -to.
   FAIL constrained: check_setup gave 2 warnings
     Warning: There are 4 unconstrained endpoints.
     u_halfband_x.g_part[0].g_sample[0].product[3][18]$_DFF_P_/SI
   FAIL macro fixed: u_nco.u_table_1.u_macro is PLACED
   FAIL macro orientation: u_nco.u_table_1.u_macro is R90
   FAIL macro fixed: u_nco.u_table_2.u_macro is PLACED
   FAIL macro inside core: u_nco.u_table_2.u_macro at 240000 56160 248360 98160
     u_nco.u_table_0.u_macro overlaps u_nco.u_table_1.u_macro
   FAIL macro overlap: 1 overlapping pairs
   FAIL supply pins: 37567 supply pins without a net
   FAIL supply grid: VDD not connected
   FAIL scan chain 6: 447 flops, 0 scan loads after u_halfband_x.g_part\[0\].g_sample\[0\].product\[2\]\[15\]$_DFF_P_, ...
   FAIL scan coverage: 6737 of 7189 scan flops on a chain
   FAIL scan balance: chains of 447 to 899 flops
   [ERROR FLW-0910] 12 placement checks failed.

Diagnosis
---------

Every planted fault was reported, each by the check meant for it, and the run ended with an error. The unchanged database of run 004 fails only the ``constrained`` check, on the reset ports and ``clk_scan`` that run 006 lists.

Decision
--------

The checks stay as written.
