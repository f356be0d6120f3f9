Greipaldin-EQ
=============

Greipaldin-EQ is the PAM4 equalization emulator of the serial-link
analyzer, a flat L-shaped block on ASAP7 that equalizes stored records at
16 symbols per cycle of a 1.4 GHz or 1.5 GHz clock.

This is version 1.5 of the documents and of the block. It holds both speed
grades, signed off (SIGNOFF PASS, our own checks 9 of 9): run final20 for
the 1,400 MHz grade and run final21 for the 1,500 MHz grade. Version 1.5
changes the configuration transfer alone. Pending configuration now goes in
a transfer of its own ahead of any command and never waits behind one. A
command that the core has taken is not loaded again, so a COMMAND write is
carried out once at most when a core reset meets its handshake. The layout
was rebuilt for the new RTL on release 1.4's outline, pins, macros and
groups, and the clock insertion moved, so a chip must move its taps
(integration notes, Insertion delay). runs/signoff_final20.rst gives the
verdicts and what changed, and the integration notes list what stays open.
Version 1.4 changed the configuration and status transfers, and version 1.3
added spare cells for metal-only fixes (the floorplan's spare cells
section), a VDD strap beside the notch and a shallower 1,400 MHz clock
tree.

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
