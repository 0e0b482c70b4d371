# Wire RC of the flow's estimates, matched to the extraction of the routed design (kohm and fF per um)
#
# Every value comes from make wire-correlation on release 1.1's databases, rebuilt from commit
# 4326ac6 (7_1_grt against 9_final.spef), fitted on each estimate's own lengths so that its totals
# match the extraction's. Capacitance is fitted over every routed net but the clock trunk, and
# resistance over the nets of 10 um and more, because that of a shorter net sits in the vias at
# its pins and does not change a delay.
#
# Global route's estimate adds 0.31 um of M2 and a via from each pin to its gcell's centre, which
# the routed design does not have, and has half the routed V2 and a quarter of the V3. The M2 value
# takes the pin wires in, so it reads 0.130 against 0.165 fF/um on routed M2, and resistance takes
# the missing vias in. M1 and the vias keep the platform's values: no signal wire is routed on M1,
# and sign-off extracts with the kit's ohms a cut.

# global-route estimate
# M2: layer table, global-route fits (routed M2 wire reads 31.4 ohm/um and 0.165 fF/um)
set_layer_rc -layer M2 -resistance 3.671E-02 -capacitance 1.300E-01
# M3: layer table, global-route fits (routed 31.6 ohm/um, 0.165 fF/um)
set_layer_rc -layer M3 -resistance 3.312E-02 -capacitance 1.671E-01
# M4: layer table, global-route fits (routed 18.4 ohm/um, 0.163 fF/um)
set_layer_rc -layer M4 -resistance 1.982E-02 -capacitance 1.573E-01
# M5: layer table, global-route fits (routed 19.1 ohm/um, 0.177 fF/um)
set_layer_rc -layer M5 -resistance 1.903E-02 -capacitance 1.773E-01
# M6: layer table, global-route fits (routed 12.0 ohm/um, 0.137 fF/um)
set_layer_rc -layer M6 -resistance 1.048E-02 -capacitance 1.338E-01
# M7: layer table, global-route fits (routed 12.6 ohm/um, 0.177 fF/um)
set_layer_rc -layer M7 -resistance 1.482E-02 -capacitance 1.753E-01

# placement estimate
# signal: wire table, data nets and clock leaves over their placement length (462,472 um)
set_wire_rc -signal -resistance 4.224E-02 -capacitance 1.697E-01
# clock: wire table, the clock trunk over its placement length (7,421 um); the estimate gives leaves the signal values
set_wire_rc -clock -resistance 2.510E-02 -capacitance 1.275E-01
