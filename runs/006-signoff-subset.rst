006: sign-off subset on the first routed block
==============================================

``signoff run signoff/fdc.toml --only slack,electrical,clocks,placement,routing,macros,grid
--out build/signoff/quick`` on the final DEF and GDS of run 005 (RTL of commit
1315d39, flow uncommitted). It took 15 minutes with 8 jobs.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 73 s
   PASS  grid         7 of 7 items passed, 320 s
   PASS  macros       23 of 23 items passed, 352 s
   PASS  electrical   13 of 13 items passed, 487 s
   PASS  slack        39 of 39 items passed, 489 s
   PASS  routing      6 of 6 items passed, 758 s
   PASS  clocks       16 of 16 items passed, 920 s
   SIGNOFF PARTIAL fdc (not signed off): 7 passed; not run: lock, design, ...

=============================  ==============  ==============  =================
Figure                         Sign-off        Flow            Limit
=============================  ==============  ==============  =================
Setup slack, SS                +44.3 ps        +38.7 ps        0
Hold slack, FF                 +3.1 ps         +2.5 ps         0
Hold slack, SS                 +16.9 ps        +16.6 ps        0
Clock latency (mean), SS       308.8 ps        295.6 ps        380 ps
Clock skew, SS                 46.3 ps         47.2 ps         60 ps
Clock pin slew, TT             26.9 ps                         60 ps
Port skew, SS                  26.9 ps                         35.7 ps
Router markers                 0               0               0
Utilisation                    65.2%                           
Wire                           608,524 um
=============================  ==============  ==============  =================

The flow's extracted slack is within 6 ps of sign-off's. No signal wire runs
above M7. The worst port register is ``loader_read_data[20]``, 27 ps after
the mean arrival, against a bar of 5% of the period.

The FF hold slack is thin against the 4 to 6 ps that flat timing at the top
takes from a block, so run 007 raises the hold margin on global routes from
10 to 15 ps.

The DRC, LVS, power and IR-drop checks were not run here.
