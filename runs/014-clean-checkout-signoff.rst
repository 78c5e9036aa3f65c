014: whole sign-off from a clean checkout
=========================================

Commit 10eac9c was cloned into an empty folder with an empty build folder,
and ``make THREADS=8 signoff`` built the block from the RTL (frozen at
1315d39) through the hand-off views, ran ``signoff run signoff/fdc.toml``
with 8 jobs, then the own checks, the hold report by class and the bench
figures. It took 34 minutes (2,047 s), with the release run of run 015
beside it on the same build for most of that time.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        39 of 39 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD 2.3151 % (at most 3), 16.2 mV at u_fft_forward.u_delay.u_macro (70.546, 196.752)
         drop/VSS 2.5251 % (at most 3), 17.7 mV at u_fft_forward.u_delay.u_macro (70.546, 196.752)
   PASS  goals        5 of 5 items passed
         die_area_um2 73349 (at most 73350)
   PASS  record       19 of 19 items passed
   SIGNOFF PASS fdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A first clean-checkout run, of commit bc41b1e in a folder away from the
project's tree, also gave SIGNOFF PASS, but with 28 checks: the lock had
nothing to compare there. Run 014 was made from a checkout where the lock is
compared, with the later notes' commit.

The synthesized netlist, the routed DEF, the GDS and every hand-off file
except the logs are byte-identical to those of run 013's build. The layout
picture in ``runs/`` was drawn from this build. The lock now counts as a
check (29 against 28 passed), since the limits hold the die-area goal.

Own checks
----------

==============================  ================================================
Check                           Result
==============================  ================================================
Floorplan rules, final DEF      pass
Clock tree, all sinks           insertion 324.6 ps, skew 41.9 ps over 15,201 sinks
SLVT share                      4.0% (3,552 of 89,468 cells)
No 2048x39                      netlist, placed DEF and GDS clean
Bump feed points                committed include equals a fresh one
Route gate                      no marker, no negative slack (worst hold 5.8 ps)
Scan shift, routed netlist      16 chains, 15,254 flops, order as stitched
Four-state runs                 RTL, synthesized and routed netlists pass
Equivalence, routed to RTL      equivalent
Scan chain DEF                  16 chains traced, 83 to 1,012 flops
Hand-off text                   15 files, no sourcing line and no local path
==============================  ================================================

The hand-off folder was searched for sourcing lines and local paths, the
session logs left out (they stay in ``logs/`` and are not handed off); no
file matched:

.. code-block:: text

   $ grep -rlE '^[[:space:]]*source[[:space:]]|/(opt|work|var|tmp|home)/|build/|PDK_ROOT' \
         --exclude-dir=logs build/handoff; echo "grep exit $?"
   grep exit 1
   $ ls build/handoff
   fdc.gds fdc.lef fdc.v fdc_FF.spef fdc_SS.spef fdc_TT.spef fdc_func.sdc fdc_func_FF.lib
   fdc_func_SS.lib fdc_func_TT.lib fdc_scan.def fdc_scan.rpt fdc_shift.sdc fdc_shift_FF.lib
   fdc_shift_SS.lib fdc_shift_TT.lib logs

Hold by class
-------------

``make hold-classes`` times each mode at FF alone on the extracted wires and
groups the worst path to every endpoint by clocks and by the kind of each
end. The two modes give the same figures. Clock-domain crossings have no
timed hold path, since the constraints treat the clocks as asynchronous
(sign-off's crossings check judges them).

===========  ===============  =======  ==========  =========
Clocks       Start to end     Worst    Endpoints   Below 10
===========  ===============  =======  ==========  =========
pclk         port to flop     +5.8 ps  38          3
clk          flop to flop     +11.1    29,636      0
clk          flop to macro    +14.3    3,240       0
pclk         flop to flop     +14.4    127         0
clk          flop to port     +24.1    21          0
clk          port to flop     +33.7    36          0
clk          flop to gate     +54.7    149         0
clk          macro to flop    +168.3   168         0
===========  ===============  =======  ==========  =========

The worst class is three APB write-data inputs (``apb_pwdata[28]`` to
``u_csr.u_apb.request_data[28]``) against a minimum input delay of zero.
Sign-off reads the same path at +7.6 ps with its own port drivers. Register
to register the worst is +11.1 ps, above the 10 ps hold margin of the clock
tree stage, so no class stopped at zero. The route stage repairs to 15 ps on
global-route estimates and extraction takes up to 9 ps of that, so the flow
was not changed. The earlier note that this margin is "about what flat
timing at the top can take" rested on no run and was removed.

Bench figures
-------------

==================  ==========  ==========  ============  ============
Netlist             Throughput  Latency     Window HW     Output HW
==================  ==========  ==========  ============  ============
RTL (1 run)         1.000       640         121           78
Synthesized (4)     1.000       640         121           78
Routed (4)          1.000       640         121           78
==================  ==========  ==========  ============  ============

The gate-level runs start from four random register states. The latency
check of the bench holds all 104 blocks of the workload at exactly 640
cycles on the routed netlist too.

Checks on bad inputs, same checkout
-----------------------------------

* ``flow/kit_setup.sh`` into an empty folder gave 35 Liberty files, 8 LEF and
  7 GDS, no 2048x39 among them although the installed platform holds
  ``fakeram7_2048x39``, and a manifest equal to the build's.
* The 2048x39 check failed on a netlist, a DEF and a GDS that each hold one,
  and on a missing file.
* The bump feed check failed on the VDD straps moved 2 um east and on a
  missing DEF; the scan DEF tracing on a cut chain and a missing database;
  the hand-off text check on a sourcing SDC, a netlist with a local path and
  a missing folder.
* ``tests/mutants/run.sh``: the four mutants that survive the block
  testbench were each caught by a unit testbench, and the unchanged RTL
  passed (66 s).

Not run: DRC inside the SRAM macros, which are empty cells, and the deck on
every window of the die.

=====================  ==========  ==========
Figure                 Run 013     Run 014
=====================  ==========  ==========
Verdict                PASS (28)   PASS (29)
Setup slack, SS        +55.4 ps    +55.4 ps
Hold slack, FF         +7.6 ps     +7.6 ps
Clock latency          315.2 ps    315.2 ps
Clock skew             43.1 ps     43.1 ps
IR drop, worst rail    2.53%       2.53%
Power                  229.9 mW    229.9 mW
Placed cells           89,468      89,468
Die area               73,349 um2  73,349 um2
=====================  ==========  ==========
