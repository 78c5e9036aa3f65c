039: where release 1.2 spends its power in operation, counted
==============================================================

Release 1.4 must take at most 236.2 mW in the power window, 0.9 times release
1.2's 262.5 mW (run 038), so 26.3 mW must go. Before designing anything we
counted, over the window's 4,096 cycles, which macro ports and registers do
work and which only take clock edges. Nothing was laid out in this run.

How it was counted
------------------

* ``make CONFIG=fdc enable-counts`` (commit f49d6d7): the bench of release 1.2
  (its RTL with the read-to-clear patch) runs the workload case twice. The
  first run gives the window (96,188.188 to 99,112.732 ns at 714 ps, the same
  as run 038's), the second counts at each macro model's clock pins the edges
  inside it and the edges with the port's enable high
  (``tests/power/enable_count.sv``, bound to the five macro models).
* The clock-pin power of each port is its Liberty energy, 1.345 pJ on each
  edge of the clock, at 4,096 edges in 2,924.5 ns: 3.768 mW, whatever the
  enable. A gate opened only in the enabled cycles saves that power times the
  idle share.
* ``signoff run signoff/fdc.toml --only power`` on release 1.2's unchanged
  build (equal to ``runs/fdc.sha256``) renewed run 038's instance power and
  activity in the same window (262.52 mW, as run 038).
  ``checks/register_power.py`` splits the registers of each unit into those
  behind a clock gate, those on the free clock whose output toggles in fewer
  than 1% of the cycles (held), and the rest.

Macro ports
-----------

================================  =====  =======  ======  ========  ========
Instance (``u_macro`` of)         Pin    Enabled  Idle    Pin mW    Saving mW
================================  =====  =======  ======  ========  ========
``gen_lane[p].u_set_a``, 6 lanes  clk    0        100%    6 x 3.77  22.61
``gen_lane[p].u_set_b``, 6 lanes  clk    4,096    0%      6 x 3.77  0
``u_spectra_delay.u_bank0`` to 3  clk    2,048    50%     4 x 3.77  7.54
``u_output_buffer.u_ram0``, 1     clk    1,536    62.5%   2 x 3.77  4.71
``u_input_window.u_ram0``, 1      clk    2,560    37.5%   2 x 3.77  2.83
``u_split.u_reorder``             rclk   4,096    0%      3.77      0
``u_split.u_reorder``             wclk   4,096    0%      3.77      0
``u_merge.u_reorder``             rclk   4,096    0%      3.77      0
``u_merge.u_reorder``             wclk   4,096    0%      3.77      0
``u_fft_forward.u_delay``         both   4,096    0%      2 x 3.77  0
``u_fft_inverse.u_delay``         both   4,096    0%      2 x 3.77  0
Total, 28 pins                                            105.49    37.68
================================  =====  =======  ======  ========  ========

Every instance of a row has the same count (the full table, one line a port,
is the output of ``make enable-counts``). The workload streams on kernel set B,
so set A takes clock edges only; after a swap the two change places, so both
sets need a gate. The instance power that sign-off reported for each single-port
macro is 3.768 to 3.786 mW, so the clock pins are all of it but 0.02 mW.

Registers
---------

=====================  ========  =====  =============  =====  ==========  =====
Unit                   Gated     mW     Free, held     mW     Free        mW
=====================  ========  =====  =============  =====  ==========  =====
``u_fft_inverse``      0         0      185            0.34   4,983       12.90
``u_fft_forward``      0         0      180            0.32   3,529       9.41
Six lanes              456       0.00   686            1.25   2,938       8.74
``u_bin_adder``        0         0      35             0.06   504         1.57
Other units            834       0.41   288            0.50   717         2.11
Total                  1,290     0.41   1,374          2.47   12,671      34.72
=====================  ========  =====  =============  =====  ==========  =====

The registers take 37.6 mW, and 34.7 mW of it in registers whose output moves
in more than 1% of the cycles: the FFT pipelines and delay lines and the
lanes' products, which take new data every cycle. Gating them saves nothing.
The 1,374 held registers on the free clock take 2.5 mW in small groups
(control, tags, counters), and clock gates of their own would cost a part of
that. Synthesis already gates every bank of 8 bits or more with a
common enable (1,290 registers behind 154 gates, 0.4 mW).

Other levers
------------

* Hold cells: 8,086 buffers (6,681 BUFx2, 1,405 BUFx4, LVT), 2.29 mW. The kit's
  HB4xp67 delays 56 ps at SS for 0.31 fJ an edge at TT, against 25 ps for
  0.53 fJ of BUFx2: a quarter of the energy for each ps of padding. The flow's
  ``*xp*`` bar keeps it out today. Saving estimate about 1.5 mW.
* Leakage: 3.26 mW in all, of which the macros' Liberty gives 3.09 mW and the
  standard cells 0.17 mW at TT. Moving cells to RVT cannot save more than that
  0.17 mW, so it is not taken.

Estimate and choice
-------------------

* Gates on the 20 single-port macros: 37.7 mW of clock-pin power. Each gate
  costs its own clock pin and the enable's toggles: release 1.2's 154 gates
  take 0.29 mW together, so 20 more take about 0.04 mW. The macro clock buffers behind the gates toggle in the
  enabled cycles only, which saves a little more in the clock tree.
* Hold padding with HB4xp67: about 1.5 mW.
* Not taken: the four register-file ports of the reorders and the FFT delay
  lines (busy in every cycle), more register gates (at most 2.5 mW, less the
  gates), RVT (0.17 mW).

Estimate: 262.5 - 37.7 - 1.5 + 0.04 = about 223.3 mW, 12.9 mW under the goal
of 236.2 mW. The plan's estimates for the past spectra (about 7 mW) and the
input window and output buffer (3 to 7 mW) are replaced by 7.5 and 7.5 mW.
