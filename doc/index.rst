Greipaldin-EQ
=============

Greipaldin-EQ is the PAM4 equalization emulator of the serial-link
analyzer, a flat L-shaped block on ASAP7 that equalizes stored records at
16 symbols per cycle of a 1.4 GHz or 1.5 GHz clock.

This is version 1.2 of the documents and of the block. It holds both
speed grades, signed off from one commit (SIGNOFF PASS): run final11 for the
1,400 MHz grade, whose layout is version 1.1's, and run final10 for the
1,500 MHz grade, repeated on a new machine as runs final13 and final12
with the same figures. ``signoff run --release`` passed on the builds of
final12 and final13 (runs/release_final12.rst). runs/signoff_final10.rst
gives the verdicts and what changed, and the integration notes list what
stays open.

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
