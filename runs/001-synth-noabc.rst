001 Synthesis without the generic ABC pass
==========================================

Two flat syntheses of the same RTL at CANCEL_TAPS = 2 were compared, one with the stock ``synth`` script and one with ``SYNTH_ARGS = -noabc``, which leaves out Yosys's technology-independent ``abc -fast`` before ORFS maps to the library. Both used the rest of ``flow/config.mk`` as it stands (LVT RVT SLVT, empty ``ADDER_MAP_FILE``, ``ABC_AREA = 0``). Timing was taken on ``1_synth.odb`` with scan flops, at the slow corner in ``constraints/func.sdc``, without wires.

Tool output
-----------

Stock script::

   Elapsed time: 19:51.33[h:]min:sec. CPU time: user 1190.51 sys 5.15 (100%). Peak memory: 736672KB.
   wns max -223.47
   tns max -156778.70

With ``-noabc``::

   Elapsed time: 13:51.78[h:]min:sec. CPU time: user 836.86 sys 4.60 (101%). Peak memory: 766588KB.
   wns max -204.99
   tns max -124896.53

A first hierarchical attempt with the stock script was stopped after 18 minutes in the generic pass on one unit, with the last log line::

   7.6.4. Extracting gate netlist of module `\hfe_freq_detector$hfe.u_freq_detector' to `<abc-temp-dir>/input.blif'..

Diagnosis
---------

The generic pass restructures the arithmetic before the library mapping, and the library mapping then starts from a netlist that is no better for delay. On the frequency detector it does not end in useful time.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Logic cells
     - Buffers
     - Cell area (um2)
     - WNS (ps)
     - TNS (ps)
     - Yosys time
   * - flat, stock
     - 118,997
     - 7,359
     - 16,099.0
     - -223.5
     - -156,779
     - 19:51
   * - flat, ``-noabc``
     - 118,628
     - 7,491
     - 16,106.1
     - -205.0
     - -124,897
     - 13:51

Decision
--------

``SYNTH_ARGS = -noabc`` is kept: 18 ps better WNS, 20% less TNS and 30% less run time for the same size.
