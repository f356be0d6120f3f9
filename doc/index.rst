Greipaldin-EQ
=============

Greipaldin-EQ is the PAM4 equalization emulator of the serial-link
analyzer, a flat L-shaped block on ASAP7 that equalizes stored records at
16 symbols per cycle of a 1.4 GHz clock.

This is version 1.0 of the documents and of the block, released from run
final6. The block is not signed off: runs/signoff_final6.rst gives the
verdict and the open items.

.. toctree::
   :maxdepth: 1

   specification
   interface
   floorplan
   skew_schedule
   integration
   verification_plan
   design_review
