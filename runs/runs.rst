Runs
====

Setup and hold are the worst slack at SS and at FF, with the 5% derates;
placement and tree figures come from placement estimates, the others from
extraction. Overflow is that of the last global route, in gcell edges. DRC
counts the router's markers after a route, and the deck's markers beyond the
rules that stock blocks break too after a sign-off run.
Commits name the RTL; the flow past placement was uncommitted in runs 003 to
010. Runs 006, 009 and 011 are sign-off's own timing of runs 005 and 007, and run
010 checks the GDS of run 007 alone.

===  ===============  =========  ========  ============  ========  ===  =========  ===========
Run  Stage reached    WNS SS     TNS       Hold FF       Overflow  DRC  Area um2   Commit
===  ===============  =========  ========  ============  ========  ===  =========  ===========
001  synthesis        -135.7 ps  -57.1 ns                               42,694     0a75042
002  placement        +21.8 ps   0         +4.5 ps (SS)                 45,053     0a75042
003  clock tree       -45.8 ps   -1.8 ns   +10.0 ps                     not taken  uncommitted
004  route            +39.2 ps   0         -8.8 ps       1         0    45,518     1315d39
005  route            +38.7 ps   0         +2.5 ps       1         0    45,548     1315d39
006  sign-off subset  +44.3 ps   0         +3.1 ps                 0               1315d39
007  route            +40.8 ps   0         +8.2 ps       0         0    45,788     1315d39
008  ECO trial        +40.8 ps   0         +10.5 ps      0         0    45,795     1315d39
009  sign-off, whole  +49.3 ps   0         +6.4 ps                 598             1315d39
010  sign-off, GDS                                                 0               1315d39
011  sign-off, whole  +55.6 ps   0         +8.0 ps                 0    45,880     34db8d4
012  route, IR trial  +51.9 ps   0         +5.8 ps       0         0                2faf78c
013  sign-off, whole  +55.4 ps   0         +7.6 ps       0         0    45,824     e15a8f4
014  sign-off, clean  +55.4 ps   0         +7.6 ps       0         0    45,824     10eac9c
015  release          +55.4 ps   0         +7.6 ps                 0               10eac9c
016  synthesis, P 8   -269.8 ps  -588 ns                                49,502     fd9b5f9
017  placement, P 8   -16.4 ps   -0.1 ns   +7.3 ps (SS)                 52,204     fd9b5f9
018  sign-off, P 8    +41.1 ps   0         +10.2 ps      0         0    53,642     081df1f
019  sign-off, P 8    +53.3 ps   0         +6.3 ps       0         0    53,472     e705f0d
020  sign-off, P 6    +55.4 ps   0         +7.6 ps       0         0    45,824     ba26540
021  sign-off, P 8    +53.3 ps   0         +6.3 ps       0         0    53,472     2763b51
022  sign-off, P 8    +53.3 ps   0         +6.3 ps       0         0    53,472     d5f8426
023  release, P 8     +53.3 ps   0         +6.3 ps                 0               d5f8426
024  spares, route    +50.3 ps   0         +6.7 ps       0         0    46,017     59f9e5b
025  sign-off, base   +55.8 ps   0         +3.2 ps       0         0    46,017     59f9e5b
026  metal ECO, P 6   +55.8 ps   0         +3.8 ps       0         0    46,017     a18f158
027  sign-off, P 8    +69.4 ps   0         +8.3 ps       0         0    53,667     5e49b47
028  release 1.2      +55.8 ps   0         +3.8 ps                 0               a18f158
029  1600 placement   -17.9 ps   -66.3 ps  +3.4 ps (SS)                 45,283     2ed7589
030  1600 route       +27.8 ps   0         +6.0 ps                 0               2ed7589
031  1600 route       +27.6 ps   0         +5.3 ps                 0    46,372     773555e
032  models vs flat
033  1600 sign-off    +33.1 ps   0         +4.5 ps       0         0    46,372     1b34913
034  CI, 4 designs
035  bench, clocks                                                                  9973fd2
036  1600 sign-off    +33.1 ps   0         +4.5 ps       0         0    46,372     9973fd2
037  CI, with sweep
038  sign-off, power  +55.8 ps   0         +3.8 ps       0         0    46,017     fb4fa23
039  power counts                                                                   f49d6d7
040  1.4 route        +34.4 ps   0         +7.7 ps       9         0    45,881     ad8011c
041  1.4 sign-off     +45.4 ps   0         -7.1 ps                 0    45,881     ad8011c
042  1.4 clean        +45.4 ps   0         +11.4 ps      9         0    45,897     089dfa2
043  1.5 route        +36.7 ps   0         +10.3 ps      19        0               71d4059
044  1.5 slack group  +40.2 ps   0         +12.4 ps                0               71d4059
045  1.5 sign-off     +40.2 ps   0         +12.3 ps                0    45,577     ab925a2
046  1.5 clean        +48.1 ps   0         +12.4 ps      4         0    45,804     d757984
047  CI, 6 designs                                                                  411417c
048  P = 6 metal fix  +39.4 ps   0         +6.7 ps                 0    45,725     33b8189
049  sign-off, 5      +55.6 ps   0         +3.2 ps                 0    45,725     b1f9005
050  CI, 6 designs                                                                  1c4431d
051  CI, 6 designs                                                                  7720d43
===  ===============  =========  ========  ============  ========  ===  =========  ===========

Runs 043 to 046 are release 1.5, release 1.4's block in the chip's smaller
slot: the floorplan judged at placement and global route and the first two
routes (043, the second shown), the ports' hold against sign-off's slack
group and the hold cells on setup paths (044, sign-off's figures shown), the
first whole sign-off, which failed on two slews and a port buffer (045), the
sign-off from a clean checkout (046) and CI with six designs (047). Overflow counts gcell edges over
the capacity that the global router keeps after holding back 20%; none was
over its real tracks.
Runs 039 to 042 are release 1.4, the P = 6 block with its idle macros
clock-gated: the enabled cycles of every macro port and the register power
in release 1.2's window (039, no layout figures), the gated macros on the
clock tree and the first routes (040, the second route shown), the first
sign-off, whose hold missed at the inputs (041), and the sign-off from a
clean checkout with the inputs padded in the ECO stage (042).
Run 038 takes power and static drop in operation, over four whole frames of
streaming, and signs every design off again on its unchanged layout (release
1.2 at P = 6 shown).
Runs 035 to 037 complete release 1.3: the block bench at any core period
and ``pclk`` ratio with the case ``all_lanes`` (035, no layout figures), the
sign-offs of the grade and of release 1.2's designs with that bench from
clean checkouts (036, the grade's figures shown) and CI with the clock
sweep (037).
Runs 029 to 034 are release 1.3, the 1.6 GHz grade at P = 6: trial
placement and the grid read before it (029), the first route (030), the
tree's closing step (031), the models of all three released designs against
flat timing (032, no layout figures), the grade's sign-off from a clean
checkout (033) and CI (034). Runs 029 to 031 time at 625 ps with the flow's
own reports; run 033 is sign-off's. Runs 024 to 028 are release 1.2: spares at both P (024, the P = 6 figures
shown), the base at P = 6 (025), the read-to-clear counters as a metal-only
ECO of that base (026), the derivative with spares and the changed RTL (027),
and the release runs of both and CI (028, the P = 6 figures shown; P = 8 in
its record). Run 004's hold is that of ``func``; the flow's own view, with ``scan_en``
free, read +1.3 ps. Runs 016 to 019 are the derivative at P = 8, whose RTL is
the release's with the lane count set by a define; run 018 failed on the
static drop, which run 019's grid mends. Run 020 rebuilds release 1.0 at the
head, runs 021 and 022 are the derivative from clean checkouts, and run
023 is its release run. Run 017's record also holds a scratch placement with equal
channel shares, and run 018's the two grid tries that failed (a strap too
wide for M8, and 290 spacing markers), with their figures.
Runs 048 to 050 are release 1.6: the lock-cycle swap and high-water fix as a
metal change at P = 6 (048, the flow's own timing of the changed block), the
sign-off of all five released designs (049, P = 6 shown, the others in its
record) and CI (050). Run 051 is CI on release 1.6's code with its records
mended.
