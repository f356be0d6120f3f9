Greipaldin-EQ
=============

Greipaldin-EQ is the PAM4 equalization emulator of the serial-link
analyzer, a flat L-shaped block on ASAP7 that equalizes stored records at
16 symbols per cycle of a 1.4 GHz clock.

This is version 1.1 of the documents and of the block, released from run
final9, which is signed off (SIGNOFF PASS). runs/signoff_final9.rst gives
the verdict and the changes since version 1.0, and the integration notes
list what stays open.

The block comes in two speed grades that differ only in the core_clk
period. The released 1,400 MHz grade runs it at 714 ps and a 1,500 MHz
grade at 666 ps. Function, macros, outline, the other clocks and the port
budgets are the same in both. The pins are meant to be too, but the flow
still places the pins along the edges from each grade's own netlist, so
most of them stand elsewhere in the 1,500 MHz layout. ``make gds`` builds
the 1,400 MHz grade in ``build/flow/``, and ``make gds GRADE=1500`` builds
the 1,500 MHz grade in ``build/grade1500/flow/``, with its hand-off views
in ``build/grade1500/flow/handoff/``. ``make signoff GRADE=1500`` signs it
off against its own limits. The 1,500 MHz grade has not been signed off
yet.

.. toctree::
   :maxdepth: 1

   specification
   interface
   floorplan
   skew_schedule
   integration
   verification_plan
   design_review
