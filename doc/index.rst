Greipaldin-EQ
=============

Greipaldin-EQ is the PAM4 equalization emulator of the serial-link
analyzer, a flat L-shaped block on ASAP7 that equalizes stored records at
16 symbols per cycle of a 1.4 GHz clock.

.. toctree::
   :maxdepth: 1

   specification
   interface
   floorplan
   skew_schedule
   integration
   verification_plan
   design_review
