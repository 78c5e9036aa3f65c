Release 1.2
===========

Release 1.2 of ``fdc`` adds spare cells to both configurations on ASAP7 and
makes the event counters ``SYNC_ERRORS``, ``EMPTY_CYCLES``, ``RELOCKS`` and
``SWAPS_IGNORED`` clear on a read as well as on a write. At P = 6 the change
is a metal-only ECO of a signed-off base layout; at P = 8, which has not been
taped out, it goes through the normal flow.

=================  ==========================  ===========================  ==================
Design             Configuration               Built by                     Hand-off views
=================  ==========================  ===========================  ==================
Base, P = 6        ``signoff/fdc_base.toml``   ``make CONFIG=fdc_base``     ``build/base/``
Release, P = 6     ``signoff/fdc.toml``        ``make``                     ``build/eco/``
Derivative, P = 8  ``signoff/fdc_p8.toml``     ``make CONFIG=fdc_p8``       ``build/p8/``
=================  ==========================  ===========================  ==================

Sign-off
--------

==============================================================  ===========================  ===
Run                                                             Verdict                      Run
==============================================================  ===========================  ===
Base, ``make CONFIG=fdc_base signoff``                          SIGNOFF PASS, own checks     025
Release P = 6, ``make signoff``, clean checkout of a18f158      SIGNOFF PASS, own checks     026
Release P = 6, ``signoff run --release`` on the same build      SIGNOFF PASS                 028
Derivative, ``make CONFIG=fdc_p8 signoff``, clean checkout      SIGNOFF PASS, own checks     027
Derivative, ``signoff run --release`` on the same build         SIGNOFF PASS                 028
Base rebuilt in CI's clean checkout after the change            byte-identical               028
==============================================================  ===========================  ===

The figures against the specification are in the README's tables and in the
run records. The pending list is empty.

What changed
------------

* Counters: RC/WC access, an event in the cycle of a clear is counted, and a
  read that an APB reset drops has still cleared the count (interface
  document). ``STATUS`` and the high-water marks are unchanged.
* Spares: 1,391 at P = 6 and 1,735 at P = 8, in clusters named
  ``spare_c*`` with their own ties, every standard cell within 12.9 um of an
  INV, BUF, NAND2 and NOR2.
* At P = 6 the change takes 12 spares (four AO22 pairs and four NOR2) and
  re-spins M1 to M4 and V1 to V3. Outline, pins, placement, base layers, M5
  to M9 and the clock tree are the base's.
* At P = 8 the layout is new: setup +69.4 ps, hold +8.3 ps, clock insertion
  361.5 ps (368.3 ps in release 1.1).

Known limitations
-----------------

* The SRAM macros are empty cells in the GDS. The chip's GDS merge must bring
  their layouts, and DRC inside them was not run here.
* The macros have a typical Liberty view only, so macro path timing, macro
  power and static drop are estimates, with a 10% derate on the macros at
  every corner.
* The timing models leave out exceptions on internal pins. They were not
  compared with flat timing of a chip.
* The base's worst hold at FF is +3.2 ps, and +3.8 ps after the ECO, on an
  input under the ports' budget. At P = 8 the skew is 55.4 of 60 ps.
* At P = 8 the bench's ``counters`` run shares a run with ``apb_errors``.
* DRC ran on a sample of the die's windows, drawn by wire density.
