020 ECO repair with the scan_in budget, on run 019's database
=============================================================

Run 019's one sign-off miss is hold in shift mode from the scan_in[0] port into ``u_adc_fifo.u_read_gray_sync.first_stage[0]``, by 8.2 to 9.2 ps. The ECO stage reads the shift mode without its port budgets, because reading them stopped OpenSTA in a trial (ORD-2018), so its repair never timed a path from a port. ``flow/eco.tcl`` now gives the scan_in ports a plain hold budget in shift mode: the mean clk_scan register arrival of the faster corner, which is the smaller one. The sign-off SDC library refuses to replace an input delay that has a reference pin, and the func mode's budgets on these ports have one, so the delays are added with ``-add_delay`` in the shift mode, where the ports have none (the first try stopped on that refusal).

The ECO's repair session ran on run 019's router database (``5_3_fillcell.odb``) with ``HFE_ECO_STOP=place``, that is through legalization and without routing (commit 93a9571, 8 threads)::

   eco: 223 s: mean clk_scan register arrival: shift_slow 308.82 shift_fast 177.00 ps over 7761 registers; scan_in budget 177.0 ps
   eco: 481 s: round 1: BUFx2_ASAP7_75t_R ahead of u_halfband_x.g_part[0].g_sample[0].pair_sum[0][1]$_DFF_P_/SI (hold slack -50.5 ps)
   eco: 481 s: round 1: BUFx2_ASAP7_75t_R ahead of u_adc_fifo.u_read_gray_sync.first_stage[0]$_DFF_P_/SI (hold slack -29.5 ps)
   eco: 481 s: round 1: BUFx2_ASAP7_75t_R ahead of u_adc_fifo.storage[14][32]$_DFFE_PP_/SI (hold slack -12.4 ps)
   eco: 481 s: round 1: BUFx2_ASAP7_75t_R ahead of u_adc_fifo.storage[13][30]$_DFFE_PP_/SI (hold slack -11.9 ps)
   eco: 481 s: round 1: BUFx2_ASAP7_75t_R ahead of u_halfband_x.g_part[0].g_sample[1].pair_sum[0][3]$_DFF_P_/SI (hold slack -8.3 ps)
   eco: 481 s: round 2: BUFx2_ASAP7_75t_R ahead of u_halfband_x.g_part[0].g_sample[0].pair_sum[0][1]$_DFF_P_/SI (hold slack -33.9 ps)
   eco: 482 s: round 3: BUFx2_ASAP7_75t_R ahead of u_halfband_x.g_part[0].g_sample[0].pair_sum[0][1]$_DFF_P_/SI (hold slack -11.9 ps)
   eco: repaired shift_slow   min  worst       9.5 ps, total        0.0 ps
   eco: repaired shift_fast   min  worst      15.3 ps, total        0.0 ps

``repair_timing -hold`` left the five scan_in paths (the first flop of five chains) as they were, and the stage's mending rounds closed them with seven BUFx2. At the slow corner the budget is 132 ps smaller than that corner's own mean, so the slow corner's slack here is pessimistic by as much; at the fast corner it is the sign-off budget. Setup and func hold were as in run 019 (+11.3 ps at SS, +42.2 / +15.3 ps hold). The routing of this repair and a sign-off run on it follow as their own run.
