Design review
=============

The plan was reviewed before design work against the requirements alone,
with concrete cases worked through it. Each finding below holds for the plan
as it stood, and the specification carries the fix. The last column names
the test or run that covers it.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Channel 0 at a constant 1000 with H[0] = 0.77 and H[64] = 0.49. A complex multiply of the packed slot 0 puts A[0] H[64] into the Nyquist bin, so the output alternates between 1255 and 284 instead of holding 770. The merge also gave W[0] twice and never W[64].
     - High
     - Slot 0 multiplied as two real products (Xr Hr, Xi Hi). The merge unpacks slot 0 into W[0] and W[64]. The model is checked against a floating-point direct convolution.
     - Model check ``dc_gain_770``; bench run ``review`` (constant, Nyquist tone, kernel with different DC and Nyquist gains)
   * - R2
     - Pair 7's old-set block is read by the lanes until about 1,090 cycles after the swap frame's start. Software that sees pending clear at the frame boundary and writes a coefficient corrupts that block or meets the datapath read on the single-port macro.
     - High
     - The set travels with each block. Pending clears only after the last old-set product has left the bin adder, and kernel writes get PSLVERR until then.
     - Bench run ``swap``: a kernel write in the first APB cycle after pending clears, with every output block checked
   * - R3
     - Software loads the shadow set while disabled, swaps and enables, and the sweep zeroes both sets. A kernel write just after core reset lands behind the sweep pointer.
     - High
     - Kernel sets are cleared only after a core reset. Enable and re-lock clear windows and past spectra only. Kernel accesses during any sweep get PSLVERR.
     - Bench run ``start``: load, swap and enable with the output checked, and kernel writes in the first cycle after core reset and after enable
   * - R4
     - The sequencer slips one cycle. Every later sample sets the sync error and is taken as the due channel's, so line c+1 is corrected from line c's waveform for good.
     - Medium
     - Re-lock on two out-of-phase channel-0 samples 16 cycles apart, with a sweep of windows and past spectra and ``out_valid`` low until the first new block is due. Kernels are kept and re-locks counted.
     - Bench run ``relock``
   * - R5
     - Channels 2j and 2j+1 at plus and minus full scale, 64 samples each, offset by 32. Im X[1] reaches 41,712 and a 16-bit packed transform saturates A[1] with 4,472 LSB of error.
     - Medium
     - One guard bit, 17-bit words through the forward transform into the split, whose halving returns each channel to 16 bits.
     - Model check ``full_scale_pair``; bench run ``review``
   * - R6
     - A register behind a clock gate whose enable is low during reset keeps its random start value, and a read after reset returns it.
     - Medium
     - The clock-gate wrapper forces its enable while its domain's reset is asserted.
     - Gate-level bench runs from random starts; four-state simulation with no unknown control output after reset
   * - R7
     - With the south tier in R0 and MY, the channel between the odd-bank macros carries 822 wires against 673 tracks.
     - Medium
     - South tier in MX and R180, so both tiers' read ports face the middle band.
     - Global route of the first full floorplan with its congestion map in ``runs/``; the floorplan check holds the orientations
   * - R8
     - At P = 4 and 62% the band between the tiers is 16 to 18 um for lane cells that need 113 to 116% of it.
     - Medium
     - The floorplan script derives tile, channel and band sizes from P and the synthesized area. At P of 4 or less the tiers are redesigned before placement.
     - Placement at the P that trial synthesis sets, recorded in ``runs/``

Second review
-------------

A second reading of the plan raised three more cases.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The reset synchronisers assert asynchronously and drive synchronous resets. An APB reset a few hundred picoseconds before the ``pclk`` edge that raises a request can miss the request flop but clear the address and data flops, so the core carries out a write to a wrong address. Timing analysis does not time the asynchronous assertion, and zero-delay simulation resets every flop on one edge.
     - High
     - Two plain flops after each synchroniser. Every synchronous reset and clock-gate override is driven from the second, so assertion and release are both synchronous and timed.
     - Bench run ``reset_transfer`` (each reset in every cycle of a transfer); timing of the reset nets at sign-off
   * - S2
     - Re-lock restarts the counter while the sweep is still clearing. Pair 1's transform reads words the sweep has not reached, and its spectrum is written back behind the sweep pointer, so stale spectra feed valid outputs for five blocks. The counter also started on a sample that the sweep refuses.
     - High
     - On re-lock the schedule stops, every unit is flushed and the sweep completes. Only then does the block lock to the next valid channel-0 sample, at least 300 cycles after the re-lock. Enable follows the same sequence.
     - Bench runs ``relock`` and ``relock_late`` (flush early in an inverse transform block), checked against the model cycle by cycle after the new lock
   * - S3
     - Both sets are zero after reset and only the shadow set can be written. A swap waits for a frame start, which needs a lock, so a driver that waits for the swap before enabling hangs, and one that enables first sends samples 0 to 55 of channels 14 and 15 through the zero set.
     - Medium
     - While the block is not locked its pipeline is empty, and a swap completes at once for every pair. The block-boundary rule stays for a running stream.
     - Bench run ``start``: ``ACTIVE_SET`` changes at once while disabled and the first outputs match the loaded kernel

Noted without a fault
---------------------

* The kernel read has about 160 ps of slack, not 300, because three AO22
  select levels cost 110 to 140 ps and skew and OCV come on top.
* The clock insertion over a trunk of about 500 um on wide M7 comes to about
  310 to 330 ps against 380.
* Static drop is 1.6% with 20% of M8 and M9 per rail and feeds 50 um apart,
  and 3.3% with 10%, so the mesh starts at 20%.
* The frame and slot stagger, the input window's read and overwrite order,
  the split and merge reorder depths (33 and 64 cycles), the past-spectra
  banking across pair boundaries, the output buffer peak, the latency, the
  handshake under one-sided resets, the macro counts over P = 2 to 8 and the
  port and pin budgets were worked through and found sound.

Review of the P = 8 derivative
------------------------------

The plan, RTL and flow were read again for P = 8 once release 1.0 was
signed off. The RTL carries to P = 8 as it stands: the past-spectra word
holds X(k-7) in bits 223:192, the kernel read keeps its three select levels,
the 36-bit bin sum holds eight 33-bit products, and the latency schedule does
not depend on P. The faults lay in how P reaches verification, in the bench
cases and in the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - ``make PARTITIONS=8`` passes P to synthesis alone. The design description, the RTL's default, the bench, the case generator and the CI freshness check stay at 6, so sign-off judges P = 6 RTL against a P = 8 netlist, and the bump-feed and bench-figure targets would overwrite or read the release's files.
     - High
     - P is the define ``FDC_PARTITIONS``, set once in the derivative's design description and defaulted to 6 in ``rtl/fdc_partitions.vh``, and read by the RTL, the bench, synthesis and the reference for equivalence. The derivative has its own configuration (``signoff/fdc_p8.toml``), build folder (``build/p8``), cases (``tests/cases/p8``), bump include and pending key. The bench checks the cases' P and the ``PARTITIONS`` register. The release's netlist, DEF and GDS are byte-identical to run 014's.
     - ``signoff run signoff/fdc_p8.toml --only design,bench,equiv`` on the P = 8 netlist, with "PARTITIONS register reads 8" in all 11 bench logs (run 018); the release rebuild (run 020)
   * - D2
     - The P = 8 review case needs about 1,690 kernel lines against the generator's limit of 1,600. The 8,200-cycle workload ends at output sample 409, while lane 7 first affects sample 448, so a fault in lane 7, in bits 223:192 of the past-spectra word or in the fourth first-level adder passes the block bench, and lanes 6 and 7 toggle in 10% and 23% of the power run.
     - Medium
     - The workload runs lock + 1,648 + 1,024 (P + 1) cycles at P = 8 (10,871), power is taken from the first output of block P (``FIGURE power_window_ns``), and the line limit is 2,000. All 11 runs take 12.6 s at P = 8. The generator fails a workload on which removing the last lane changes no output.
     - ``MUTANT_PARTITIONS=8 tests/mutants/run.sh tests/mutants/p8/*.patch``: lane 7's product bit, lane 7's product at zero, bit 206 of the past-spectra word and the fourth first-level adder each fail the block bench at P = 8, and the unchanged RTL passes (in CI)
   * - D3
     - ``place_tier`` shares a tier's free width equally among its channels. At P = 8 that leaves 10.1 um between the past-spectra banks, whose pins do not change with P, where run 004 found the mouth at 102% of capacity at 12.9 um. The west edge and the gap between the fields face only macro backs and take the same width.
     - Medium
     - Under the derivative's settings each channel is sized by the signal pins that face it, the edge and the gap are left at the halos, and the script stops below 13 um between the banks: 23.1 um at P = 8.
     - ``make channel-congestion`` on the P = 8 tree: the bank mouths at 70% and 71% of their vertical tracks and no channel row over 81%, against 97% and 98% with equal shares (run 017, ``runs/congestion_p8.png``)

Noted and measured: the last bump row at a 50 um pitch (y = 175 um) lies
51.8 um below the top of the core on the 230 um die, against 35.9 um at
P = 6, and the clock trunk grows by about 21 um. The static drop and the clock insertion of the P = 8
block are in run 018.

Review of the release 1.2 plan
------------------------------

The plan for spare cells and the metal-only change of the counters was read
against the signed-off release, its flow and its tests before the work began.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - Both design descriptions list the shared RTL, so once the RTL changes the base resynthesizes with the change, the cone comparison finds nothing and the base's checksums no longer match its sign-off. The ECO stage would write into the build folder that the base's configuration reads.
     - High
     - Three configurations and build folders: the base (``signoff/fdc_base.toml``, ``build/base``), the ECO'd release (``signoff/fdc.toml``, ``build/eco``) and the derivative (``signoff/fdc_p8.toml``, ``build/p8``). The change is a patch in ``eco/`` that make applies to a copy in ``build/changed``, so ``rtl/``, ``tb/`` and ``tests/`` keep the base's RTL and expectations. The ECO stage reads the base's routed block and writes only into ``build/eco``.
     - ``make CONFIG=fdc_base check-checksums`` against ``runs/fdc_base.sha256`` in CI's clean checkout, after the patch was applied and the ECO stage had run (run 028)
   * - E2
     - The bench, the CSR unit bench, the four-state run and the specification expect the clear to win (the ``sync`` run's counter offset is the flag's plus 1, a read at saturation gives 0xFFFF twice, an increment meeting a clearing write reads 0).
     - High
     - The patch changes them for the ECO'd release and the derivative, and the base keeps them. The new ``counters`` run is not in the base's bench list. ``make counters-on-base`` runs it on the base's RTL and routed netlist and passes only when it fails on both.
     - The CSR unit bench on the changed copy (238 cases), the ``sync`` and ``counters`` runs in the bench and gate simulation of both new designs (runs 026, 027), and ``make counters-on-base``, whose run fails on the base with ``SWAPS_IGNORED`` reading 2 after a clearing read (run 026)
   * - E3
     - A spare flip-flop marked dont_touch stops the tree builder (ODB-0370).
     - High
     - Spare gates are dont_touch. Spare flip-flops are left free with their clock pins tied low, and ``make check-spares`` counts every spare after placement, the tree and routing, and fails on one removed, resized or clocked.
     - ``make cts`` in both configurations with 15,201 and 16,699 sinks, as before the spares, and ``make check-spares`` after every stage (runs 024 to 027)
   * - E4
     - The existing ECO stage runs repair and legalization (run 008 added 78 hold buffers and changed 105 cells), and the router moves neighbouring wires and the clock trunks, so the frozen check would fail.
     - High
     - A metal-only stage of its own that moves only the pins that the patch names, keeps fill, runs no repair or placement, and holds every other net as fixed wiring while it routes the changed nets.
     - The frozen figures read 0 cells added, removed, resized and moved and 38 nets routed again, M5 and above unchanged, and the clock insertion and skew equal the base's (run 026)
   * - E5
     - At P = 8 the clock insertion is 368.3 of 380 ps (377.4 ps at the tree stage), and a placement shift has moved it by 18 ps (run 019). Spares in the middle band could push it past 380 ps.
     - Medium
     - The spares are placed where the measured insertion stays within the limit, and the tree stage's estimate is read before routing.
     - The P = 8 route with spares and ``make CONFIG=fdc_p8 check-clock-tree`` at SS: 361.5 ps, the tree stage's estimate 369.1 ps (runs 024, 027)

Review of the release 1.3 plan
------------------------------

The plan for the 1.6 GHz grade was read against release 1.2's layout at
P = 6 and its reports at 714 ps, the flow, the bump feed includes, the views
script and the testbench's clocking, before any run. The port shares, the
crossings, the kernel read, the power and drop estimates and the testbench
at 625 ps were worked through and found sound, with the port-register window
thin at 31.25 ps.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - With the P = 8 grid pattern (2 um straps at 6 um) on M9, release 1.2's VDD feed point at x = 17.024 um lies on a VSS strap of release 1.3, and the two patterns line up only every 24 um. A chip drawn for one grade would short VDD to VSS on the other. Each bump include is generated from its own DEF, so no check would see it.
     - High
     - M9 keeps release 1.2's centres and 8 um pitch and widens only around its own centres if the drop needs it. M8 takes 2 um straps at 6 um. The grade's configuration reads release 1.2's feed-point include, and the static drop is read on the grid before placement.
     - ``make CONFIG=fdc_1600 check-footprint`` (the LEF and the M9 supply shapes against release 1.2's; 168 signal pins and 84 supply shapes equal, run 031, and seen to fail on a moved pin and a moved strap), ``make CONFIG=fdc_1600 check-bump-feeds`` (the feed points against the include that both grades read, equal, run 031), and ``make CONFIG=fdc_1600 grid-drop`` before placement (run 029)
   * - G2
     - Part of the delay on the failing macro-input paths is hold padding, because the macros' typical-only view has a flat 50 ps hold at FF. The pending-set path to a kernel macro's ``addr_in[5]`` carries five hold cells (171 ps at SS on release 1.2's layout timed at 625 ps, run 029), and ``slot_line[57]`` to the merge reorder macro's ``wdata_in`` two (80 ps). Shorter wires, SLVT or a later macro clock each add padding, so a 29 ps clock shift gains nothing.
     - Medium
     - Hold padding is counted per class of path, and hold is repaired with a setup margin, so that the padding moves onto the short branches ahead of the muxes. SLVT and skew come after, and the FF hold is read at each macro pin before its clock moves.
     - ``make CONFIG=fdc_1600 hold-padding`` (setup ends at SS by class with the hold cells on each worst path, after the tree and after routing): release 1.2's layout at 625 ps (run 029), the first route (run 030) and the closing step (run 031). Setup met at the first route (+27.8 ps), so the hold-repair and SLVT levers were not needed; the skew step moved padding onto macro inputs without a setup cost (run 031)
   * - G3
     - ``make`` applies every patch in ``eco/`` to the one copy that both signed-off release 1.2 designs read, so a register duplication patch for release 1.3 would resynthesize the derivative at P = 8 and make ``eco-cones`` fail on the new register.
     - Medium
     - Release 1.3 takes a patch folder and a patched copy of its own, named only in its design description. No RTL change is planned.
     - No register duplication was needed, so release 1.3 has no patch. The netlists, DEFs and GDS of the base, the ECO'd release and P = 8, rebuilt from the 1.3 flow, equal the checksums recorded from release 1.2's files (``make CONFIG=fdc_base check-checksums``, and likewise for ``fdc`` and ``fdc_p8`` against ``runs/fdc.sha256`` and ``runs/fdc_p8.sha256``; run 032 and in CI, run 034)
   * - G4
     - The views are written with the 5% derates in, so a harness that derates the model again adds 20 ps to a 403 ps clock-to-output, which is the planned tolerance of 5% or 10 ps. The comparison could not tell a right model from a wrong one.
     - Medium
     - The block instance's derate is 1.0 in the run through the model, as the integration notes state, and the tolerance is 2% or 5 ps, whichever is larger.
     - ``make CONFIG=NAME check-models`` for each released design, and ``test-check-models``, which failed on the FF model against SS flat timing (run 032). The first comparison also found that the model writer leaves the delay arcs underated, which the views now mend

Review of the release 1.4 plan
------------------------------

The plan for release 1.4, which lowers the P = 6 block's power in
operation, was read against the configurations' power window, the workload
case, the tree stage, the synthesis script and the checksum files before any
run. Run 038 answers P1 and P5, and runs 039 to 042 answer P2 to P4 and the
rest of P1 with the release 1.4 layout.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - The P = 6 configurations take power over the whole workload run, about 94% of it power-up and kernel loading with the datapath stopped and every macro clocked. Gated macros would lose nearly all of their clock power in that phase, so a whole-run figure would meet a 10% goal whatever the gates do in traffic, a gate stuck open in traffic would pass, and the drop would be judged at that low power. P = 8's window from block P holds about one frame.
     - High
     - The workload streams four whole frames after every lane reaches the output, the bench prints the window's start and end, every configuration takes power and drop over it, and the released designs are read again on their unchanged layouts. A report by group gives the baseline.
     - Run 038: every design signed off again with the window; in operation release 1.2 at P = 6 draws 262.5 mW against 230.7 mW over the whole run, the grade 303.6 mW against 264.9 mW, P = 8 300.9 mW against 270.1 mW, each under 3% of drop on both rails. ``make power-groups`` on release 1.2 and the grade, with every macro instance; the unused kernel set shows no switching power. In release 1.4 the goal of at most 236.2 mW stands in the locked limits of ``fdc_lp``, sign-off reads 222.4 mW, and the six macros of the unused kernel set take no clock-pin power in the window, 0.0000 mW of internal power each against 3.77 mW (``make power-groups``, runs 040 and 042)
   * - P2
     - The tree stage takes every macro clock pin off its net and hangs it behind a buffer on the ungated tree, so a gate in the wrapper would drive nothing.
     - High
     - The stage hangs and raises the gate's clock pin where a gate drives a macro pin; designs without gates come out unchanged.
     - Run 040: the tree stage's log names the 20 gated macro pins and the net that each gate hangs on (``cts: 20 gated macro pins hung on the register tree``); in the routed DEF of run 042 each of the 20 gated macro clock pins is driven by its own gate and each register file pin by its buffer (read with OpenROAD), and sign-off's equivalence of the routed netlist passes (run 042). The base, P = 8 and the grade rebuilt through every stage to their checksum files with the changed stage, and CI checks all five
   * - P3
     - A small clock gate driving a 25 fF macro pin gives about 134 ps and a 268 ps slew at SS, against a 50 ps slew target and 9.9 ps of skew margin in release 1.2.
     - High
     - The gate is sized for the pin, or sits ahead of the buffer and is hung a level higher; the FFT delay lines stay ungated.
     - Run 040: an ICGx1 ahead of the buffer, hung a level higher, gave 404.1 ps of insertion, 86.2 ps of skew and 215.9 ps of slew at a gate at the tree stage, and was dropped. The gate resized to ICGx8DC in the buffer's place gave 384.1 and 47.8 ps at the tree stage on placement estimates (release 1.2: 374.3 and 49.3 ps) and 343.4 and 52.8 ps routed (328.3 and 50.1 ps), with at most 44.1 ps of slew at a macro pin. The gating checks pass in both modes at SS and FF after placement, the tree and the route (``make gate-checks``, worst setup +80.1 ps at SS routed). Hold cells ending on macro inputs are counted by class (``make hold-classes``): 180 in release 1.2 and 553 in release 1.4 (178 of them at the ungated FFT delay lines), of 8,086 and 7,914 hold cells in all
   * - P4
     - Only the lane-count define reaches synthesis and its stamp, so another define would give an ungated netlist against gated RTL.
     - Medium
     - The design description's defines reach synthesis and its stamp.
     - Commit 1c2eb45: synthesis and the equivalence hints take every define, and the synthesis stamp holds them. Release 1.4's netlist holds a gate on each of the 20 gated macro clock pins (174 clock gates against 154); the four earlier designs' netlists are byte-identical to their checksum files
   * - P5
     - Release 1.3 has no checksum file and CI checks none for it, while the tree stage, the synthesis script and the shared wrappers are to change.
     - Medium
     - The grade's netlist, DEF and GDS checksums from its signed-off build, checked in CI before any shared file changes.
     - ``runs/fdc_1600.sha256`` from a clean build of 9973fd2; a clean build of fb4fa23 gave the same bytes (run 038). CI runs ``check-checksums`` and ``test-check-checksums`` (which fails on an altered DEF) for the grade as for the base, the ECO'd release and P = 8

Review of the release 1.5 plan
------------------------------

The plan for release 1.5, which lays release 1.4's block out in the chip's
smaller slot, was read against the floorplan script, the flow's port
timing, the clock-tree checks and CI before any run. Runs 043 to 047 answer
A1 to A4.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - A1
     - Channels shared by pins, as at P = 8, give the width that stacking saves to the east: the west field falls to about 53 um with about 5,200 um2 of rows for 7,305 um2 of west logic, about 140% full, and the FFT and control cells spill into the band; the twiddle paths stretch and the route stalls.
     - High
     - The east field keeps release 1.2's 230.6 um and 12.94 um channels, the west field takes the rest and stacks its pairs; the floorplan prints each field's rows against its units' area and stops above 70%.
     - Run 043: the west field 86.51 um wide, 11,328 um2 of free rows for 7,088 um2 of its units' synthesized cells (62.6%), the east 39.0%; ``make test-floorplan-fields`` counts two lanes in the west and sees the floorplan stop. Placed density west 61.0% and east 55.2% (release 1.4: 47.3% and 38.8%); at placement the FFT twiddle and delay-line classes keep +25.9 ps or more (release 1.4: +36.7 ps or more), the bin adder +47.8 ps (+55.6 ps), the kernel read +158.1 ps (+134.6 ps); setup met on global routes; the bank channels 81% to 87% at the mouth. Routed clean with the columns' macros one row apart, after two markers with them abutting
   * - A2
     - Dropping the 25 ps input-hold margin repeats run 041: the flow repairs hold in one session over SS and FF with one reference pin for both and never times TT.
     - High
     - Repair against sign-off's reference at each corner, TT included, a session per corner; the margin stays until the flow reads the ports within 3 ps of sign-off at every corner.
     - Run 044: the ECO stage repairs the ports' hold in a session of SS, TT and FF each. Beside sign-off, the flow first read the sample inputs' hold at TT 9.6 ps better: the constraints choose the reference pin when read, and the flow read them before any wires; read again over sign-off's parasitics the path gave sign-off's +26.2 ps exactly, and the compact flow now reads them over its wires. The rest, up to 6 ps on the inputs, comes from the two extractions, so the 25 ps margin stays at the ports. ``make port-table`` on the signed-off block (run 046): the inputs' hold within 3 ps of sign-off at every corner and mode but the sample inputs at FF (+3.4 ps, flow better), the outputs' 4.7 to 20.5 ps worse in the flow than in sign-off, so the margin stays, with its cause written down. Sign-off's slack group passes (run 046, hold +12.4 ps at FF). Hold cells on the paths within 30 ps of the worst setup: release 1.4 118, 4 of them shared; the compact block 35, none shared
   * - A3
     - The tree stage was judged against 380 ps, which release 1.4's own tree fails on placement estimates (383.9 ps against 343.4 ps routed), and the drivers of the macro clock pins see 130.1 ps of slew against the tree's 50 ps.
     - Medium
     - 380 and 60 ps judged on the routed, extracted block; the tree stage compared with release 1.4's 383.9 and 48.0 ps; 50 ps at sinks and macro pins; the drivers' input slew reported.
     - Run 046: routed 334.3 ps of insertion and 43.8 ps of skew at SS (release 1.4: 343.4 and 52.8 ps); at the tree stage, on placement estimates, 379.5 and 48.4 ps (release 1.4: 383.9 and 48.0 ps), with 89.6 ps into the macro pins' drivers (130.1 ps); at most 42.8 ps of slew at every sink and macro pin over SS and FF, and 72.4 ps into the cells that drive the macro pins (release 1.4: 123.2 ps routed). The tree stage hangs and sizes the gated macro pins as in release 1.4 (``cts: 20 gated macro pins hung on the register tree, 16 of them one level up``); the gating checks pass in both modes at SS, TT and FF after placement, the tree and the route (``make gate-checks``; worst setup +37.8, +108.5 and +109.9 ps at SS, worst hold +71.7, +88.5 and +86.8 ps at FF), and sign-off's slack group at SS, TT and FF
   * - A4
     - A sixth design pushes CI past 30 minutes: five designs needed two regroupings to reach 28.9 minutes.
     - Medium
     - The compact configuration names release 1.4's design description, and CI runs the shared sign-off function groups once for both after checking that.
     - ``make same-design`` and its test, which fails on a configuration naming another description and on one naming another model, run ahead of release 1.4's function groups in CI. Run 047: clean clones with an empty HOME passed all 157 steps alone in 35.1 minutes (5a0c226), 30.5 minutes (cb56499) and 29.9 minutes (411417c), under the 40-minute limit, with no check of any design dropped; a clone between them failed one step on a race in the patched sources' copy, which cb56499 mends

Faults found after release 1.5
------------------------------

Two faults of the RTL that every design is built from were found after
release 1.5, with a false reason in the shift constraints. Runs 048 and 049
answer F1 to F3.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - A swap request that reaches the schedule in the lock cycle, where ``lock_now`` is true and ``locked`` still low, takes effect at once, but ``slot_set`` loads the old ``active_set`` in that edge. Block -1 of pairs 1 to 7 runs on the old set, and shadow accesses in the first 1,500 cycles of the lock meet the datapath on the old set's macro and read back the datapath's word, with no PSLVERR.
     - High
     - ``slot_set`` loads the value that ``active_set`` takes in the same edge, so every block of the lock uses the new set. Pair 0's tag reads ``active_set`` itself, which while locked changes only at frame cycle 1023.
     - Top bench, lock sequence at pclk = 16 clk: the request placed in the lock cycle at three locks (after an enable, a re-lock and a disable and enable), every output of each lock checked against the new set, four shadow words written and read back within 1,500 cycles; passes at P = 6, 2 and 8, and fails without the patch on those checks only (``make top-bench-before-mend``). P = 6 in metal (run 048), the other designs laid out again (run 049)
   * - F2
     - The output buffer reports a pair's count only in the cycle after a write, so a clear of ``OUTPUT_HIGH_WATER`` in the first half of a slot reads 49 to 53 some 90 cycles later, while the pair whose burst ended last holds at least 70 in every cycle.
     - Medium
     - The buffer also reports a pair's count before each of its drain reads, the only other cycles in which it changes, so the mark sees every count within 16 cycles. ``frame_odd`` tells a write's report (count + 2) from a drain read's.
     - Top bench: a clear at frame cycle 32 + 128k and 96 + 128k for all eight k, read 96 cycles later, gives 77 or 78 (without the patch 49 to 52 after the first-half clears); the peak stays 78 in the block bench (run 049)
   * - F3
     - The shift constraints said that scan mode makes the resets come straight from the pins, where it holds off their asynchronous clear, so that a test procedure would toggle reset pins that do nothing.
     - Low
     - The comment says that each domain's reset comes from its two synchroniser flops on the chains. No timing changes.
     - Comment only; the constraints' bytes changed, and every design rebuilt through synthesis with them (runs 048, 049)
