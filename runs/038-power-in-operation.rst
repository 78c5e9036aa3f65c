038: power and static drop in operation, the released designs read again
=========================================================================

Cause
-----

Until this run the P = 6 configurations (``fdc_base``, ``fdc``, ``fdc_1600``)
took power over the whole workload run: about 90 us of power-up and kernel
loading over APB with the datapath stopped, then 8,200 cycles (5.9 us) of
streaming. Their 230.7 mW (release 1.2) and 264.9 mW (the grade), and the
static drops read at them, described a mostly idle block with running
clocks. ``fdc_p8`` took power from the first output of block P to the end,
about one frame. The layouts are unchanged in this run; only the workload
case, the bench's window and the configurations' ``[power]`` window change.

The window
----------

From the first output of block P of pair 0 every lane of every pair is in
the output: the last lane multiplies block 0's live spectrum from block
P - 1 on, and pair 7's block P - 1 leaves the output in the cycle where pair
0's block P enters it. The generator now runs the workload to lock + 1,648 +
1,024 (P + 4) cycles at every P, and the bench prints the first and last
edge of the four whole frames after that cycle as ``FIGURE
power_window_start_ns`` and ``FIGURE power_window_end_ns``. Each
configuration takes them as ``[power] from_ns`` and ``to_ns``.

==========  ======  ==============  ==============  ======  ========
Design      Period  Window start    Window end      Frames  Workload
==========  ======  ==============  ==============  ======  ========
P = 6       714 ps  96,188.188 ns   99,112.732 ns   4       11,895
Grade       625 ps  95,424.000 ns   97,984.000 ns   4       11,895
P = 8       714 ps  103,950.796 ns  106,875.340 ns  4       13,943
==========  ======  ==============  ==============  ======  ========

The window is 4,096 cycles (2,924.5 ns at 714 ps, 2,560 ns at 625 ps) in
each; sign-off reported those lengths as ``workload_ns``. The workload case
had 8,200 cycles at P = 6 and 10,871 at P = 8. The generator regenerated
``workload`` only: every other case of both sets is byte-identical
(``diff -r`` against the committed sets).

Bench checks before and after
-----------------------------

The bench of commit 1aa18c4 and that of 6e1db50, each on its own cases, run
by ``signoff run --only lock,design,bench``: 301 check lines at P = 6
(release 1.2) and at P = 8 before, 302 after; 275 for the base before, 276
after. Every old message is still printed. Only the ``workload`` run
differs, at every configuration:

.. code-block:: text

   before (P = 6)
   check power window of 401 cycles from block 6 to the end of the trace ok
   check workload outputs: 8200 cycles compared ok
   check latency of all 104 blocks is exactly 640 (640 to 640) ok
   after (P = 6)
   check power window of 4096 cycles from block 6 to the end of the trace ok
   check power window of 4 whole frames of streaming (at least 4), 0 cycles left after it ok
   check workload outputs: 11895 cycles compared ok
   check latency of all 162 blocks is exactly 640 (640 to 640) ok
   before (P = 8)
   check power window of 1024 cycles from block 8 to the end of the trace ok
   check workload outputs: 10871 cycles compared ok
   check latency of all 146 blocks is exactly 640 (640 to 640) ok
   after (P = 8)
   check power window of 4096 cycles from block 8 to the end of the trace ok
   check power window of 4 whole frames of streaming (at least 4), 0 cycles left after it ok
   check workload outputs: 13943 cycles compared ok
   check latency of all 194 blocks is exactly 640 (640 to 640) ok

The new check was seen to fail: the new bench on the old P = 6 workload
case (``+cases=`` a copy of 1aa18c4's ``workload``) stops with ``BENCH FAIL
power window of 0 whole frames of streaming (at least 4), 401 cycles left
after it``.

``make bench-sweep`` on 6e1db50 (12 runs, 8 core periods from 600 to
770 ps, 5 ``pclk`` settings): 480 of 480 runs passed for ``fdc`` and 480 of
480 for ``fdc_p8``, at 2 jobs each beside the sign-offs.

Times: sign-off's bench on the RTL took 12.5 s (release 1.2), 13.1 s
(base), 13.4 s (grade) and 15.8 s (P = 8) for all twelve runs, against its
40 s bound (run 036: 14.2 s, 12.6 s, 16.0 s and 15.9 s). Every gate run
passed on the synthesized and the routed netlist from all four starts, with
no time-out. One start's twelve runs on the routed netlist took 250 s
(release 1.2), 208 s (base), 317 s (grade) and 304 s (P = 8) of simulator
wall time beside the other sign-off; the gate group took 1,695 s, 1,322 s,
1,856 s and 1,744 s (run 036's grade: 1,966 s).

Sign-off runs
-------------

Clean clones of commit fb4fa23 (the window, the power report by group and
the grade's checksums) with empty build folders, two at a time at 6
threads, as run 036 found the machine's memory allows:

* ``make CONFIG=fdc final views``, the checksums of the base and of the
  ECO'd release, ``make CONFIG=fdc SIGNOFF_OPTIONS=--record signoff``,
  ``signoff run signoff/fdc.toml --release`` on that build, then ``make
  CONFIG=fdc_base SIGNOFF_OPTIONS=--record signoff``.
* ``make CONFIG=fdc_1600 final views``, its checksums, ``make
  CONFIG=fdc_1600 SIGNOFF_OPTIONS=--record signoff``, ``--release``; then the
  same four steps for ``fdc_p8``.

The ECO'd release's first checksum call failed: ``make final`` does not
build the new RTL's synthesized netlist, which sign-off builds, so
``synth/fdc.v`` was missing. Run again after its sign-off, it passed. The
check and its test now name the netlist as an input (edadadd).

=============================================  ================================  ================
Run                                            Verdict                           Own checks
=============================================  ================================  ================
Release 1.2, P = 6, ``make signoff --record``  SIGNOFF PASS, 29 passed           every one passed
Release 1.2, P = 6, ``--release``              SIGNOFF PASS, 30 passed
Base, ``make signoff --record``                SIGNOFF PASS, 28 passed           every one passed
Grade, ``make signoff --record``               SIGNOFF PASS, 28 passed           every one passed
Grade, ``--release``                           SIGNOFF PASS, 29 passed
P = 8, ``make signoff --record``               SIGNOFF PASS, 28 passed           every one passed
P = 8, ``--release``                           SIGNOFF PASS, 29 passed
=============================================  ================================  ================

The release runs include the record check against the renewed figures of
``runs/signoff.csv`` (power_mw and the two window figures changed) and, for
the ECO'd release, the frozen check against the base. ``make signoff`` also
ran ``make power-groups`` in each clone, whose sums equal sign-off's
power_mw.

Every netlist, routed DEF and GDS equals its file: ``runs/fdc_base.sha256``,
``runs/fdc.sha256``, ``runs/fdc_p8.sha256`` and ``runs/fdc_1600.sha256``.
The grade's file comes from a clean clone of its signed-off commit 9973fd2
(``make CONFIG=fdc_1600 final``, 6 threads); the clone of fb4fa23 rebuilt the
same bytes, so the head's layout of the grade is byte-identical to 9973fd2's.

Power and drop, before and after
--------------------------------

Sign-off's figures at TT with extracted parasitics. Before: the whole
workload run at P = 6, block P to the end at P = 8. After: the four frames
of the window.

==================  ==================  ==================  ==============  ==============
Design              Power before        Power in operation  Drop VDD        Drop VSS
                    (run)                                   before, after   before, after
==================  ==================  ==================  ==============  ==============
Base, P = 6         230.7 mW (025)      262.5 mW            2.32%, 2.38%    2.53%, 2.61%
Release 1.2, P = 6  230.7 mW (026)      262.5 mW            2.32%, 2.38%    2.53%, 2.61%
Release 1.2, P = 8  270.1 mW (027)      300.9 mW            2.32%, 2.65%    2.60%, 2.97%
Grade, 1.6 GHz      264.9 mW (036)      303.6 mW            2.57%, 2.64%    2.40%, 2.48%
==================  ==================  ==================  ==============  ==============

In operation the power is 13.8% above the old figure at P = 6 (262.515 mW
against 230.699), 11.4% at P = 8 (300.852 against 270.144, whose window held
about one frame, 272.6 mW in run 036) and 14.6% for the grade (303.603
against 264.896). The base and the ECO'd release differ by 0.001 mW. Sign-off
read the worst VDD and VSS drop at the forward FFT's delay line at P = 6, and
at P = 8 at ``hold39664`` (VDD) and ``clk_macro7391`` (VSS) beside it in the
northwest corner.

Every design stays under the 3% limit on both rails in operation, so nothing
is pending. The worst drop sits at the forward FFT's delay line
(``u_fft_forward.u_delay.u_macro``, at 70.5, 196.8 um) in every P = 6 design,
as before.

Standby
-------

``make standby-power`` runs sign-off's power group on a copy of each
configuration whose window is 20 to 80 us of the workload run: the clocks
run, the datapath is stopped and the kernels load over APB (the enable comes
at about 90 us). On the working checkout's builds, whose netlists,
DEFs and GDS equal the checksum files:

==================  ==================  ==================  ===============
Design              Standby             In operation        Before
==================  ==================  ==================  ===============
Base, P = 6         229.7 mW            262.5 mW            230.7 mW
Release 1.2, P = 6  229.7 mW            262.5 mW            230.7 mW
Release 1.2, P = 8  261.4 mW            300.9 mW            270.1 mW
Grade, 1.6 GHz      263.4 mW            303.6 mW            264.9 mW
==================  ==================  ==================  ===============

The grade's first standby run was stopped by its memory guard (under 4 GB
free beside two sign-offs) and run again once memory allowed.

At P = 6 the old whole-run figures lie within 1.5 mW of standby, as they
should for a run that is 94% loading. P = 8's old figure came from about one
frame of streaming after block P and lies between its standby and its
operation.

Power by group
--------------

``make power-groups`` (``checks/power_groups.py``) on sign-off's
``power/instances.tsv`` of each run; its sum equals sign-off's
``power_mw``. Release 1.2 at P = 6, in operation:

.. code-block:: text

   group                                instances  internal switching   leakage     total  share
                                                         mW        mW        mW        mW      %
   macro fakeram7_256x256, Liberty              4    15.107     0.253     0.516    15.875   6.05
   macro fakeram7_256x256, fixed                4     0.000     0.000     0.000    24.000   9.14   (6 mW each, the specification's)
   macro fakeram_256x128, Liberty              12    45.210     0.032     1.547    46.789  17.82
   macro fakeram_256x128, fixed                12     0.000     0.000     0.000    36.000  13.71   (3 mW each, the specification's)
   macro fakeram_256x64, Liberty                4    15.134     0.030     0.516    15.679   5.97
   macro fakeram_256x64, fixed                  4     0.000     0.000     0.000     6.000   2.29   (1.5 mW each, the specification's)
   macro fakeregfile_128x64, Liberty            2    15.070     0.067     0.258    15.395   5.86
   macro fakeregfile_128x64, fixed              2     0.000     0.000     0.000     3.000   1.14   (1.5 mW each, the specification's)
   macro fakeregfile_64x64, Liberty             2    15.070     0.020     0.258    15.348   5.85
   macro fakeregfile_64x64, fixed               2     0.000     0.000     0.000     3.000   1.14   (1.5 mW each, the specification's)
   clock tree                                 986     4.843     8.088     0.003    12.934   4.93
   clock gates                                154     0.206     0.075     0.007     0.288   0.11
   registers                                15258    32.905     4.617     0.077    37.598  14.32
   hold cells                                8086     1.731     0.552     0.008     2.290   0.87
   spares                                    1391     0.000     0.000     0.001     0.001   0.00
   taps and fill                           583852     0.000     0.000     0.000     0.000   0.00
   combinational logic                      65359    11.488    16.759     0.070    28.317  10.79
   whole block                             675110   156.763    30.493     3.259   262.515 100.00   (72.000 mW of it fixed macro figures)

The grade, in operation:

.. code-block:: text

   group                                instances  internal switching   leakage     total  share
                                                         mW        mW        mW        mW      %
   macro fakeram7_256x256, Liberty              4    17.258     0.283     0.516    18.056   5.95
   macro fakeram7_256x256, fixed                4     0.000     0.000     0.000    27.440   9.04   (6.86 mW each, the specification's)
   macro fakeram_256x128, Liberty              12    51.648     0.040     1.547    53.235  17.53
   macro fakeram_256x128, fixed                12     0.000     0.000     0.000    41.160  13.56   (3.43 mW each, the specification's)
   macro fakeram_256x64, Liberty                4    17.289     0.032     0.516    17.837   5.87
   macro fakeram_256x64, fixed                  4     0.000     0.000     0.000     6.840   2.25   (1.71 mW each, the specification's)
   macro fakeregfile_128x64, Liberty            2    17.216     0.062     0.258    17.535   5.78
   macro fakeregfile_128x64, fixed              2     0.000     0.000     0.000     3.420   1.13   (1.71 mW each, the specification's)
   macro fakeregfile_64x64, Liberty             2    17.216     0.018     0.258    17.492   5.76
   macro fakeregfile_64x64, fixed               2     0.000     0.000     0.000     3.420   1.13   (1.71 mW each, the specification's)
   clock tree                                 932     5.160     9.241     0.002    14.403   4.74
   clock gates                                154     0.245     0.090     0.007     0.341   0.11
   registers                                15258    39.675     5.428     0.083    45.186  14.88
   hold cells                                8416     2.169     0.681     0.008     2.857   0.94
   spares                                    1384     0.000     0.000     0.001     0.001   0.00
   taps and fill                           571444     0.000     0.000     0.000     0.000   0.00
   combinational logic                      66616    14.346    19.891     0.142    34.379  11.32
   whole block                             664228   182.220    35.765     3.338   303.603 100.00   (82.280 mW of it fixed macro figures)

Release 1.2 at P = 6 in standby, for comparison:

.. code-block:: text

   group                                instances  internal switching   leakage     total  share
                                                         mW        mW        mW        mW      %
   macro fakeram7_256x256, Liberty              4    15.070     0.000     0.516    15.586   6.79
   macro fakeram7_256x256, fixed                4     0.000     0.000     0.000    24.000  10.45   (6 mW each, the specification's)
   macro fakeram_256x128, Liberty              12    45.211     0.000     1.547    46.758  20.36
   macro fakeram_256x128, fixed                12     0.000     0.000     0.000    36.000  15.67   (3 mW each, the specification's)
   macro fakeram_256x64, Liberty                4    15.070     0.000     0.516    15.586   6.79
   macro fakeram_256x64, fixed                  4     0.000     0.000     0.000     6.000   2.61   (1.5 mW each, the specification's)
   macro fakeregfile_128x64, Liberty            2    15.070     0.000     0.258    15.328   6.67
   macro fakeregfile_128x64, fixed              2     0.000     0.000     0.000     3.000   1.31   (1.5 mW each, the specification's)
   macro fakeregfile_64x64, Liberty             2    15.070     0.000     0.258    15.328   6.67
   macro fakeregfile_64x64, fixed               2     0.000     0.000     0.000     3.000   1.31   (1.5 mW each, the specification's)
   clock tree                                 986     4.841     8.086     0.003    12.929   5.63
   clock gates                                154     0.159     0.046     0.007     0.212   0.09
   registers                                15258    26.224     0.633     0.075    26.933  11.73
   hold cells                                8086     0.142     0.037     0.012     0.191   0.08
   spares                                    1391     0.000     0.000     0.001     0.001   0.00
   taps and fill                           583852     0.000     0.000     0.000     0.000   0.00
   combinational logic                      65359     3.636     5.115     0.099     8.850   3.85
   whole block                             675110   140.492    13.918     3.291   229.701 100.00   (72.000 mW of it fixed macro figures)

From standby to operation release 1.2 gains 32.8 mW: 19.5 mW in logic, 10.7
mW in registers, 2.1 mW in hold cells and 0.5 mW in the macros, while the
clock tree stays at 12.9 mW. The macros' Liberty power hardly moves, since
their clock pins take the same energy on every edge whatever the enable.

Macro instances of release 1.2 in operation (Liberty power in mW; the
specification's fixed figure comes on top):

.. code-block:: text

   instance                                     cell                  internal switching   leakage     total  fixed
   gen_lane[0].u_lane.u_set_a.u_macro           fakeram_256x128         3.7675    0.0000    0.1289    3.8964   3.00  idle
   gen_lane[0].u_lane.u_set_b.u_macro           fakeram_256x128         3.7675    0.0199    0.1289    3.9163   3.00
   gen_lane[1].u_lane.u_set_a.u_macro           fakeram_256x128         3.7675    0.0000    0.1289    3.8964   3.00  idle
   gen_lane[1].u_lane.u_set_b.u_macro           fakeram_256x128         3.7675    0.0035    0.1289    3.8999   3.00
   gen_lane[2].u_lane.u_set_a.u_macro           fakeram_256x128         3.7675    0.0000    0.1289    3.8964   3.00  idle
   gen_lane[2].u_lane.u_set_b.u_macro           fakeram_256x128         3.7675    0.0027    0.1289    3.8991   3.00
   gen_lane[3].u_lane.u_set_a.u_macro           fakeram_256x128         3.7675    0.0000    0.1289    3.8964   3.00  idle
   gen_lane[3].u_lane.u_set_b.u_macro           fakeram_256x128         3.7675    0.0027    0.1289    3.8991   3.00
   gen_lane[4].u_lane.u_set_a.u_macro           fakeram_256x128         3.7675    0.0000    0.1289    3.8964   3.00  idle
   gen_lane[4].u_lane.u_set_b.u_macro           fakeram_256x128         3.7675    0.0019    0.1289    3.8983   3.00
   gen_lane[5].u_lane.u_set_a.u_macro           fakeram_256x128         3.7675    0.0000    0.1289    3.8964   3.00  idle
   gen_lane[5].u_lane.u_set_b.u_macro           fakeram_256x128         3.7675    0.0019    0.1289    3.8983   3.00
   u_fft_forward.u_delay.u_macro                fakeregfile_64x64       7.5350    0.0072    0.1289    7.6711   1.50
   u_fft_inverse.u_delay.u_macro                fakeregfile_64x64       7.5350    0.0125    0.1289    7.6764   1.50
   u_input_window.u_ram0.u_macro                fakeram_256x64          3.7857    0.0121    0.1289    3.9267   1.50
   u_input_window.u_ram1.u_macro                fakeram_256x64          3.7857    0.0065    0.1289    3.9211   1.50
   u_merge.u_reorder.u_macro                    fakeregfile_128x64      7.5350    0.0139    0.1289    7.6778   1.50
   u_output_buffer.u_ram0.u_macro               fakeram_256x64          3.7812    0.0059    0.1289    3.9159   1.50
   u_output_buffer.u_ram1.u_macro               fakeram_256x64          3.7812    0.0056    0.1289    3.9157   1.50
   u_spectra_delay.u_bank0.u_macro              fakeram7_256x256        3.7766    0.0642    0.1289    3.9697   6.00
   u_spectra_delay.u_bank1.u_macro              fakeram7_256x256        3.7766    0.0559    0.1289    3.9614   6.00
   u_spectra_delay.u_bank2.u_macro              fakeram7_256x256        3.7766    0.0717    0.1289    3.9772   6.00
   u_spectra_delay.u_bank3.u_macro              fakeram7_256x256        3.7766    0.0611    0.1289    3.9667   6.00
   u_split.u_reorder.u_macro                    fakeregfile_128x64      7.5350    0.0530    0.1289    7.7169   1.50


The kernel set that the workload does not use (set A, since the bench swaps
to set B before it enables the block) has no switching power in the window,
and each of its six macros still takes 3.77 mW in its clock pin, 22.6 mW of
internal power in all (25.8 mW in the grade), and 18 mW of fixed figures
(20.6 mW). The four register files (the FFT delay lines and the split and
merge reorders) take twice a RAM's clock power, since each has a read and a
write clock.

The grade's macro instances in operation:

.. code-block:: text

   instance                                     cell                  internal switching   leakage     total  fixed
   gen_lane[0].u_lane.u_set_a.u_macro           fakeram_256x128         4.3040    0.0000    0.1289    4.4329   3.43  idle
   gen_lane[0].u_lane.u_set_b.u_macro           fakeram_256x128         4.3040    0.0239    0.1289    4.4568   3.43
   gen_lane[1].u_lane.u_set_a.u_macro           fakeram_256x128         4.3040    0.0000    0.1289    4.4329   3.43  idle
   gen_lane[1].u_lane.u_set_b.u_macro           fakeram_256x128         4.3040    0.0046    0.1289    4.4375   3.43
   gen_lane[2].u_lane.u_set_a.u_macro           fakeram_256x128         4.3040    0.0000    0.1289    4.4329   3.43  idle
   gen_lane[2].u_lane.u_set_b.u_macro           fakeram_256x128         4.3040    0.0034    0.1289    4.4363   3.43
   gen_lane[3].u_lane.u_set_a.u_macro           fakeram_256x128         4.3040    0.0000    0.1289    4.4329   3.43  idle
   gen_lane[3].u_lane.u_set_b.u_macro           fakeram_256x128         4.3040    0.0033    0.1289    4.4362   3.43
   gen_lane[4].u_lane.u_set_a.u_macro           fakeram_256x128         4.3040    0.0000    0.1289    4.4329   3.43  idle
   gen_lane[4].u_lane.u_set_b.u_macro           fakeram_256x128         4.3040    0.0024    0.1289    4.4353   3.43
   gen_lane[5].u_lane.u_set_a.u_macro           fakeram_256x128         4.3040    0.0000    0.1289    4.4329   3.43  idle
   gen_lane[5].u_lane.u_set_b.u_macro           fakeram_256x128         4.3040    0.0022    0.1289    4.4351   3.43
   u_fft_forward.u_delay.u_macro                fakeregfile_64x64       8.6080    0.0064    0.1289    8.7433   1.71
   u_fft_inverse.u_delay.u_macro                fakeregfile_64x64       8.6080    0.0114    0.1289    8.7483   1.71
   u_input_window.u_ram0.u_macro                fakeram_256x64          4.3248    0.0109    0.1289    4.4646   1.71
   u_input_window.u_ram1.u_macro                fakeram_256x64          4.3248    0.0080    0.1289    4.4617   1.71
   u_merge.u_reorder.u_macro                    fakeregfile_128x64      8.6080    0.0127    0.1289    8.7496   1.71
   u_output_buffer.u_ram0.u_macro               fakeram_256x64          4.3196    0.0065    0.1289    4.4551   1.71
   u_output_buffer.u_ram1.u_macro               fakeram_256x64          4.3196    0.0067    0.1289    4.4552   1.71
   u_spectra_delay.u_bank0.u_macro              fakeram7_256x256        4.3144    0.0680    0.1289    4.5113   6.86
   u_spectra_delay.u_bank1.u_macro              fakeram7_256x256        4.3144    0.0627    0.1289    4.5061   6.86
   u_spectra_delay.u_bank2.u_macro              fakeram7_256x256        4.3144    0.0798    0.1289    4.5231   6.86
   u_spectra_delay.u_bank3.u_macro              fakeram7_256x256        4.3144    0.0723    0.1289    4.5156   6.86
   u_split.u_reorder.u_macro                    fakeregfile_128x64      8.6080    0.0489    0.1289    8.7858   1.71


Sign-off excerpts
-----------------

The power and ir checks of each ``--record`` run as its ``report.json`` gives
them, without the two items that compare the workload's clock periods with
the modes' (all passed), and the power figures.

.. code-block:: text

   fdc (release 1.2, P = 6), make signoff --record
      PASS  power  4 of 4 items, 1438 s
         annotated: 100 % (at least 95), of 352129 pins
         total: 262.5 mW on the run test=workload, mode func, corner TT
      PASS  ir     2 of 2 items, 1714 s
         drop/VDD: 2.3827 % (at most 3), 16.7 mV at u_fft_forward.u_delay.u_macro (70.546, 196.752)
         drop/VSS: 2.6127 % (at most 3), 18.3 mV at u_fft_forward.u_delay.u_macro (70.546, 196.752)
      power_mw 262.515, macro 181.086, clock 13.277, sequential 37.599, combinational 30.554, leakage 3.259, workload_ns 2924.5
   fdc_base, make signoff --record
      PASS  power  4 of 4 items, 1010 s
         annotated: 100 % (at least 95), of 352117 pins
         total: 262.5 mW on the run test=workload, mode func, corner TT
      PASS  ir     2 of 2 items, 1196 s
         drop/VDD: 2.3827 % (at most 3), 16.7 mV at u_fft_forward.u_delay.u_macro (70.546, 196.752)
         drop/VSS: 2.6127 % (at most 3), 18.3 mV at u_fft_forward.u_delay.u_macro (70.546, 196.752)
      power_mw 262.515, macro 181.086, clock 13.276, sequential 37.598, combinational 30.554, leakage 3.259, workload_ns 2924.5
   fdc_1600 (grade), make signoff --record
      PASS  power  4 of 4 items, 1572 s
         annotated: 100 % (at least 95), of 354969 pins
         total: 303.6 mW on the run test=workload, mode func, corner TT
      PASS  ir     2 of 2 items, 1953 s
         drop/VDD: 2.6383 % (at most 3), 18.5 mV at u_fft_forward.u_delay.u_macro (70.546, 196.752)
         drop/VSS: 2.4814 % (at most 3), 17.4 mV at u_fft_forward.u_delay.u_macro (70.546, 196.752)
      power_mw 303.603, macro 206.434, clock 14.808, sequential 45.186, combinational 37.174, leakage 3.338, workload_ns 2560.0
   fdc_p8, make signoff --record
      PASS  power  4 of 4 items, 909 s
         annotated: 100 % (at least 95), of 404387 pins
         total: 300.9 mW on the run test=workload, mode func, corner TT
      PASS  ir     2 of 2 items, 1606 s
         drop/VDD: 2.6547 % (at most 3), 18.6 mV at hold39664 (60.075, 222.21)
         drop/VSS: 2.9666 % (at most 3), 20.8 mV at clk_macro7391 (60.804, 222.48)
      power_mw 300.852, macro 208.792, clock 14.338, sequential 41.911, combinational 35.811, leakage 3.808, workload_ns 2924.5

CI
--

``.ci/run`` on a clean clone of b29c279 (the last commit that changes more
than documents and records) with an empty HOME, alone on the machine at 4
threads a design: 108 of 108 steps passed in 25.4 minutes (19:23:34 to
19:48:59), within the 30-minute aim. The three new steps (the grade's
checksums, their test on an altered DEF, and the power report's test) took
3 s each. The longest steps were the sign-off function runs (880 s for P = 8,
758 s for the grade, 716 s for the base, 706 s for release 1.2), which repeat
the longer workload; run 037's CI took 24.5 minutes for 105 steps.

After a reading of the change, the power report took its fixed macro figures
from the configuration reader that the make file already uses instead of a
reader of its own (8257a8a; same sums on the standby runs of release 1.2 and
the grade). CI on a clean clone of 8257a8a, under the same conditions, passed
108 of 108 steps in 25.1 minutes (19:51:27 to 20:16:32). The sign-offs above
ran the report's first version inside ``make signoff``.

Open
----

* The standby window is given as times, not printed by the bench.
* P = 8 drops 2.97% on VSS in operation, 0.03 points under the limit, at
  the tree's macro buffer ``clk_macro7391`` (60.8, 222.5 um) in the northwest
  corner; release 1.2 at P = 6 reads 2.61% on VSS and the grade 2.64% on VDD.
  Any power added to a design needs its grid read again.
* The standby figures were read on the working checkout's builds, not on the
  clean clones; their netlists, DEFs and GDS equal the same checksum files.
