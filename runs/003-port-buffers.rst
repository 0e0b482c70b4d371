Port buffers and the reset-gated handshake outputs
==================================================

The last failing endpoint of run 002 was result_out_valid. Its final wire ran from deep inside
the block to the south pin with no buffer near the pin (505 ps of slew at the port). The placement stage now runs
buffer_ports before repair_design, which also gives every switching port the buffer that
sign-off asks for. WNS went from -66.9 to -29.6 ps, inside the 5% target (-47 ps).

The remaining path is RTL structure, not placement:

.. code-block:: none

   u_core_reset_sync.second_stage$_DFF_P_/QN   67.5
   _071883_/Y (OAI21x1, reset bypass mux)     119.9
   wire1174, wire1171, wire1165              303.9
   _117063_/Y (AND2x6, output gate)           375.0
   output806/Y -> result_out_valid            519.6   required 490.0

The synchronized core reset gates result_out_valid (south edge) and result_in_ready (north
edge) combinationally, with 490 ps from the register to each pin. One synchronizer flop cannot
sit within reach of both edges, which are 269 um apart. A rebuild from the floorplan with
unchanged inputs (run 005) moved the failure to result_in_ready at -95.6 ps, so the result
depends on where the placer puts that flop. A local copy of the synchronizer's second stage at
each gated output, kept from merging, would remove the long wire.

Figures: 70,371 cells without taps, 5,248 taps, outline 163.728 x 268.920 um from 53%
utilization (cells 8,608 um2 and macros 11,331 um2 over an L of 37,622 um2).
