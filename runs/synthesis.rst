Synthesis
=========

Synthesis runs on the RTL of ``rtl/files.f`` at SYMBOLS = 16 with the
slow-corner RVT and LVT libraries, every register kept and register polarity
held (``make synth``, netlist ``build/flow/1_synth.v``).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Cell area (um2)
     - Macro area (um2)
     - Estimated worst slack (ps)
   * - First full RTL
     - 105,489
     - 19,379
     - 14,510
     - 15,730
     - -450
   * - Current RTL
     - 91,206
     - 16,707
     - 12,395
     - 15,730
     - -3

The cell count moved while the RTL was being written: 105,489, then 107,117
and 140,485, and 91,206 on the current RTL. The plan's 80,000 is exceeded by
15%, which is inside the accepted range, so SYMBOLS stays at 16. The count
includes the 32 macros and 24 clock gates.

The first run missed the clock by 450 ps on a path from the core reset
synchronizer into a cfg_clk synchronizer. The constraints source their
shared pieces from the project's root, but the synthesis tool only read
files from the SDC's own folder and from the sign-off helper's, so every
crossing exception was dropped and the crossing was timed as a same-edge
path. The synthesis script now names the project's root as a folder an SDC
may read. A second fault showed up at the same time: the pattern that leaves
the reset synchronizers out of the crossing list also matched
``u_config_transfer.u_core_reset_sync``, a real crossing. It is now anchored
at the top level. After both fixes the crossing path meets with 562 ps to
spare.

An earlier RTL had a 131 ps miss from ``u_record_control.datapath_config``
into ``ctle_product`` of every lane (17 levels, FA chains of the CTLE
multiply). The current RTL meets there. Nothing here was checked for
equivalence yet.
