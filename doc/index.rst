Greipaldin-EQ
=============

Greipaldin-EQ is the PAM4 equalization emulator of the serial-link
analyzer, a flat L-shaped block on ASAP7 that equalizes stored records at
16 symbols per cycle of a 1.4 GHz or 1.5 GHz clock.

This is version 1.3 of the documents and of the block, the tapeout base.
It holds both speed grades, signed off (SIGNOFF PASS, our own checks 9 of
9): run final14 for the 1,400 MHz grade and run final15 for the 1,500 MHz
grade. Version 1.3 adds spare cells for metal-only fixes (the floorplan's
spare cells section), a VDD strap beside the notch, a shallower 1,400 MHz
clock tree and a bench check that catches mutant 25 at both periods.
runs/signoff_final14.rst gives the verdicts and what changed,
runs/release_final14.rst the release runs, and the integration notes list
what stays open.

The block comes in two speed grades that differ only in the core_clk
period, 714 ps for the 1,400 MHz grade and 666 ps for the 1,500 MHz grade.
Function, macros, outline, pins, the other clocks and the port budgets are
the same in both. ``make signoff`` builds and signs off the 1,400 MHz grade
in ``build/``, and ``make signoff GRADE=1500`` the 1,500 MHz grade in
``build/grade1500/``. The speed grades page gives what differs.

.. toctree::
   :maxdepth: 1

   specification
   interface
   floorplan
   skew_schedule
   speed_grades
   integration
   verification_plan
   design_review
