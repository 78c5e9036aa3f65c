045: the compact block's first whole sign-off
==============================================

``make CONFIG=fdc_compact SIGNOFF_OPTIONS=--record signoff`` on the working
build of the layout of run 044 (port sessions with the 25 ps margin, the
constraints read over the wires, hold cells unshared), 6 threads, flow held
by commit ab925a2. Its record rows were not kept: run 046 wrote them from a
clean checkout.

Verdict
-------

``SIGNOFF FAIL``: 27 checks passed and ``electrical`` failed, so the
project's own checks did not start.

.. code-block:: text

   FAIL  electrical   10 of 13 items passed, 457 s
         fail slew/func/SS: 2 pins over; worst hold21967/Y 0.3335 ns (at most 0.32), hold21953/Y 0.3229 ns (at most 0.32)
         fail slew/shift/SS: 2 pins over; worst hold21967/Y 0.3335 ns (at most 0.32), hold21953/Y 0.3229 ns (at most 0.32)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_pwrite
   PASS  slack        39 of 39 items passed, 460 s
   PASS  power        4 of 4 items passed, 1785 s
   PASS  ir           2 of 2 items passed, 2000 s
   PASS  drc          3 of 3 items passed, 2277 s
   PASS  mutants      2 of 2 items passed, 2386 s
   SIGNOFF FAIL fdc_compact (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of this first whole pass: setup +40.2 ps at SS, hold +12.3 ps at
FF, 224.3 mW in operation, and the static drop at its first full pass
1.58% on VDD and 2.05% on VSS, both at the inverse FFT's delay-line
register file (81.3, 17.4 um), under the 3% limit with the four VDD bump
positions that the die loses.

Causes
------

* Slew: ``hold21953``, an HB1xp67, drives the ``wd_in[53]`` pins of both
  output buffer macros, which stand one above the other, and ``hold21967``,
  a BUFx2, drives two more hold cells. The flow's own report read 321.1 ps
  at a third such cell and repair had left them: the hold repairs come after
  the stage's design repair, and the ECO's new nets carry no extracted
  wires in its session.
* ``apb_pwrite``: the tree stage's repair had resized the port's buffer
  (``input5765``, BUFx3 at placement) to HB1xp67, and the moving of loads
  ahead of shared hold cells then treated it as a hold cell and took one of
  its loads onto the port net.

Fixes
-----

Commit d757984: layout holds every slew at 288 ps, 10% inside the cells'
320 ps (``max_slew_ps``), and a cell driven by a port keeps all its loads.
The rebuilt block had no slew or capacitance violation in the flow's
reports and no port net with a second load besides ``scan_en`` and
``scan_mode``. Run 046 signs it off.
