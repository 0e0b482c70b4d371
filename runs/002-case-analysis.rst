Placement with the signed-off functional constraints
=====================================================

The first placement of the full RTL (MAC_UNITS = 6) ended at a WNS of -3736 ps with 7,221
failing endpoints. The flow read the functional SDC with scan enable and test mode left free,
so two kinds of path were timed that sign-off never sees:

.. code-block:: none

   8326 10285.3 81880.5 33922.9 34345.9 ^ scan_en (in)
   ...
   0* | -3998.282 | -15994.1 | -8029369.5 | 8168 | ring_out_valid

Scan enable reached 8,300 SE pins and 23 clock gates through a chain of about 30 buffers built
by repair_design, against a 423 ps input budget at the core period. With test mode free, the
reset pins reach the handshake outputs through the reset bypass mux, and a one-period bound from
the pin can never be met to a port that has 4.0 ns of external delay.

The flow now reads ``constraints/func.sdc`` exactly as sign-off does (scan enable and test mode at 0).
Shift paths still get hold repair, because the SI hold check does not depend on SE. In shift
mode the reset pins are timed as tester inputs of their own domain instead of by the one-period
bound. After that, with MAC_UNITS = 5, placement reached -66.9 ps with one failing endpoint,
result_out_valid.

============================  ===========  ==========
figure                        run 001      run 002
============================  ===========  ==========
WNS at SS (ps)                -3735.9      -66.9
TNS at SS (ps)                -2320165.6   -66.9
cells (no taps)               77,039       70,116
============================  ===========  ==========
