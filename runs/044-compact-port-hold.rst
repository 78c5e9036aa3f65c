044: the ports' hold against sign-off, and hold cells on setup paths
=====================================================================

The compact block's layouts between runs 043 and 045, 8 threads, with
sign-off's ``slack`` group alone (``signoff run signoff/fdc_compact.toml
--only slack``) on each of two of them, read beside the flow's own port
timing (``make port-timing``: each group of ports one corner a session,
``make port-table``: the two side by side). Uncommitted flow, held by
commit 71d4059.

Ports one corner a session
--------------------------

The ECO stage first repairs the hold of the ports in a session of each of
SS, TT and FF (``eco_port_corners``). On the first try the FF session
repaired every hold end in reach, seeing setup at FF only: it resized
buffers on paths critical at SS, and the ECO stage read -48.9 ps of setup
at SS before its own repair (+15.2 ps after it). The sessions now hold
holds between registers false, so that only the ports are repaired there:
+38.1 ps at SS before the ECO's repair.

The reference pin
-----------------

Sign-off's ``slack`` group on that layout passed (setup +41.2 ps, hold
+12.4 ps), but the flow's sessions of one corner did not read the ports as
sign-off did, by up to 9.6 ps on the sample inputs' hold at TT (flow
+35.8 ps, sign-off +26.2 ps) and 22.8 ps on the sample outputs' (flow
+52.9 ps, sign-off +75.7 ps).

Sign-off's timing tables name the reference pin and the mean clock arrival
that it took at each corner; the flow's mean at TT was 17 ps earlier:

=======  ====================================  ======================
Corner   Sign-off's reference and mean         The flow's mean
=======  ====================================  ======================
SS       value[25] of the bin adder, 312.9 ps  297.8 ps
TT       line[448] of the forward FFT, 242.3   225.1 ps
FF       drain_channel[2] of the schedule,     183.9 ps
         201.8 ps
=======  ====================================  ======================

With sign-off's parasitics read into the flow's session at TT, the mean
came to 242.36 ps and the pin to sign-off's, but the in_channel[0] path
still read +34.0 ps: its input delay counted from a register of lane 2, the
pin that the constraints had chosen when the session read them, before any
wires. Read again over those parasitics, the same path read +26.2 ps,
sign-off's figure exactly. The flow has always read the constraints before
its wires. The compact flow now reads them again once a session's wires are
in (``constraints_after_wires``).

Extraction
----------

After that change, on a new layout, sign-off's ``slack`` group again
passed (setup +40.2 ps, hold +12.4 ps), and the flow read the inputs' hold
within 0.3 to 6.0 ps of sign-off, flow better (func mode):

==============  ===============  ===============  ===============
Inputs' hold    SS               TT               FF
==============  ===============  ===============  ===============
Sample          47.9 / 41.9 ps   30.3 / 26.1 ps   20.2 / 15.8 ps
APB             34.4 / 31.9 ps   21.8 / 20.4 ps   13.9 / 13.6 ps
Scan            55.9 / 52.7 ps   32.8 / 29.5 ps   20.9 / 17.4 ps
==============  ===============  ===============  ===============

The flow's figure comes first. What is left is the parasitics: the
flow's extraction and sign-off's, from the same rules, give different
networks (the clock tap's net: 20.6 fF in the flow, 22.4 fF in sign-off),
and sign-off's clock reaches the registers 15 to 18 ps later at every
corner. The technology LEF already gives the vias the platform's resistance
(17.2 ohm on V1), and extracting with them set again gave the same SPEF, so
that is not the cause.

On the signed-off block
-----------------------

``make port-table`` against the sign-off run of run 046 (hold, func mode;
shift reads the same):

==============  ===============  ===============  ===============
Port group      SS               TT               FF
==============  ===============  ===============  ===============
Sample inputs   76.8 / 74.5 ps   54.1 / 51.1 ps   35.2 / 31.8 ps
APB inputs      75.3 / 74.6 ps   49.2 / 48.1 ps   31.3 / 30.1 ps
Scan inputs     70.7 / 73.1 ps   50.7 / 52.0 ps   37.6 / 38.2 ps
Sample outputs  117.7 / 126.4    68.4 / 88.9 ps   56.1 / 65.5 ps
APB outputs     113.5 / 121.5    78.3 / 84.7 ps   57.5 / 62.2 ps
==============  ===============  ===============  ===============

The flow's figure comes first. The inputs lie within 3 ps of sign-off but
the sample inputs at FF (+3.4 ps, flow better); the outputs read 4.7 to
20.5 ps worse in the flow (scan outputs in shift up to 19.8 ps), on the
safe side. The table fails its 3 ps test on those, so the margin below
stays. The ports' setup differs by up to 8.8 ps on the inputs and 24.5 ps
on the outputs, where sign-off reads 80.5 ps or more on every port.

The margin
----------

The flow reads the ports beyond 3 ps of sign-off at every corner, so the
25 ps margin of release 1.4 stays: the port sessions repair the ports' hold
to 25 ps (``eco_port_hold_margin``). In the first sessions with it the
repair found no room (``No room was found in the rows for more hold
cells``), since the routed block's fill was still in; the sessions now take
the fill out first, as the ECO stage does, and the ECO puts it back. They
padded 3 cells at SS, 46 at TT and 57 at FF on the signed-off layout.

Hold cells on setup paths
-------------------------

``make hold-padding``, at SS on the routed block, counts the hold cells
(named by the hold repair, or kit hold buffers) on the worst paths of the
ends within 30 ps of the worst setup:

==========================================  ==============  ==============
Routed                                      1.4 (042)       Compact (046)
==========================================  ==============  ==============
Worst setup at SS, the flow's reading       +34.3 ps        +43.0 ps
Ends within 30 ps of the worst              100             69
Their worst paths with hold cells           52              23
Distinct hold cells on them                 118             35
Of them shared (two loads or more)          4               0
==========================================  ==============  ==============

Release 1.4's worst setup path (``u_fft_forward.u_line4.line[102]`` to
``line[17]``) carries ``remap40290``, an HB1xp67 with two loads, which lies
on three of these paths. After each hold repair the compact flow moves each
load whose hold slack, less the cell's least delay, stays at the margin
ahead of the cell, and repairs hold again (``hold_unshare``). On the
signed-off layout the tree stage moved 1,427 loads ahead of 283 shared hold
cells and the repair on global routes 133 ahead of 71.

The 35 of the compact block each drive one load: most end on the merge
reorder's data inputs, which need their hold padding at every corner.

In sign-off's electrical group on the first routed compact block
(run 045), ``apb_pwrite`` met logic with no buffer between: the tree stage's
repair had resized the port's own buffer to a hold buffer, and the move
took one of its loads onto the port. A port's own buffer now keeps its
loads.
