Greipaldin-EQ
=============

Greipaldin-EQ is the PAM4 equalization emulator of the serial-link
analyzer, a flat L-shaped block on ASAP7 that equalizes stored records at
16 symbols per cycle of a 1.4 GHz or 1.5 GHz clock.

This is version 1.4 of the documents and of the block. It holds both
speed grades, signed off (SIGNOFF PASS, our own checks 9 of 9): run final19
for the 1,400 MHz grade and run final18 for the 1,500 MHz grade. Version 1.4
changes the configuration and status transfers. Commands now wait in record control,
where the records can see them, and configuration never waits behind a
command. The core takes the holding register only while its synchronized
request is high. The status snapshot keeps running through a core reset.
The layout was rebuilt for the new RTL on release 1.3's outline and pins,
and the core_clk insertion moved, so a chip must move its taps
(integration notes, Insertion delay). runs/signoff_final19.rst gives the
verdicts and what changed, and the integration notes list what stays open.
Version 1.3 added spare cells for metal-only fixes (the floorplan's spare
cells section), a VDD strap beside the notch, a shallower 1,400 MHz clock
tree and a bench check that catches mutant 25 at both periods.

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
