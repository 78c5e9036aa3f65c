010: macros streamed as black boxes
===================================

Same DEF as run 007; only the GDS changed. ``flow/gds.py`` now streams the
cells that ``GDS_BLACK_BOXES`` names (``fake.*`` by default) as empty cells,
kept as instances, and reads no abstract for them:

.. code-block:: text

   gds: build/flow/final.gds holds fdc with 1587252 instances of 192 cells and vias, 5 of them empty:
   fakeram7_256x256, fakeram_256x128, fakeram_256x64, fakeregfile_128x64, fakeregfile_64x64

``signoff run signoff/fdc.toml --only drc,lvs --out build/signoff/gds_trial``
with 8 jobs, 16 minutes:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 263 s
         note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, ...
   PASS  drc          3 of 3 items passed, 980 s
         note: the deck ran on 154 of the die's 770 windows; --seed draws others

============================  ==============  ==============
Figure                        Run 009         Run 010
============================  ==============  ==============
M4.S.2 markers                446             0
M4.W.5 markers                152             0
LVS opens, shorts, ports      0, 0, 0         0, 0, 0
Markers of stock rules        149,461         148,653
============================  ==============  ==============

Sign-off traces the wires to the LEF pins of a black box, so LVS still finds
every SRAM pin connected. The deck ran on a fifth of the windows, drawn by
wire density; other seeds were not tried.
