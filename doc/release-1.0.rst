Release 1.0
===========

Release 1.0 is the ``fdc`` block at P = 6 on ASAP7: 16 flux lines, 1.4 GHz,
24 SRAM macros, RTL frozen at commit 1315d39. It is built from commit
10eac9c by ``make`` in an empty build folder. Later commits change documents,
run records, the picture and the hold report's library loading, none of
which the database or the views depend on.

Sign-off
--------

============================================  ==============================  ===
Run                                           Verdict                         Run
============================================  ==============================  ===
``make signoff``, clean checkout, 8 threads   SIGNOFF PASS, 29 checks         014
``signoff run --release`` on the same build   SIGNOFF PASS, 29 checks         015
Own checks on the same build                  all passed                      014
============================================  ==============================  ===

The figures against the specification are in the README's targets table and
in the run records. The pending list is empty.

Views
-----

``make views`` builds the hand-off set: GDS, LEF, the routed netlist, SPEF
at SS, TT and FF, the SDC of ``func`` and ``shift``, a timing model for each
mode at each corner, and the scan chains as a DEF ``SCANCHAINS`` section.
The integration notes list every file with its mode and corner. No hand-off
file sources a script or names a path of the build machine.

Known limitations
-----------------

* The SRAM macros are empty cells in the GDS. The chip's GDS merge must bring
  their layouts, and DRC inside them was not run here.
* The macros have a typical Liberty view only, so macro path timing, macro
  power and static drop are estimates, with a 10% derate on the macros at
  every corner.
* The static drop was signed off with the bump map of the integration notes.
  A chip with sparser bumps must run its own analysis.
* The timing models leave out exceptions on internal pins. They were not
  compared with flat timing of a chip.
* The worst hold at FF (+7.6 ps) is on APB write-data inputs, with the
  ports' minimum input delay of zero. The chip's APB paths must meet that
  budget at the block's pins.
* DRC ran on a sample of the die's windows, drawn by wire density.

Open items
----------

None fails a check. The inverse FFT has 24,957 cells against the plan's
16,000, and the model is 6 LSB rms from a floating-point convolution, as
recorded by the model check.
