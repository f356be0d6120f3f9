Greipaldin-EQ
=============

Greipaldin-EQ is the PAM4 equalization emulator of the serial-link
analyzer, a flat L-shaped block on ASAP7 that equalizes stored records at
16 symbols per cycle of a 1.4 GHz clock.

This is version 1.0 of the documents and of the block, released from run
final7, which is signed off (SIGNOFF PASS). runs/signoff_final7.rst gives
the verdict, and the integration notes list what stays open.

.. toctree::
   :maxdepth: 1

   specification
   interface
   floorplan
   skew_schedule
   integration
   verification_plan
   design_review
