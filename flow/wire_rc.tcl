# Wire RC of the placement estimate, matched to the extraction of the routed design (kohm and fF per um)
#
# The values come from make wire-correlation on release 1.1's databases, rebuilt from commit
# 4326ac6 (7_1_grt against 9_final.spef), fitted on the placement estimate's own lengths so that its
# totals match the extraction's. Resistance is fitted over the nets of 10 um and more, because that
# of a shorter net sits in the vias at its pins and does not change a delay.
#
# The global-route estimate keeps the platform's layer values. On the routed wires they give 1.008
# of the extracted capacitance; global route's 17% excess is its pin part (0.31 um of M2 and a via
# from each pin to its gcell's centre, which the routed design does not have) and the clock trunk's
# sparse wiring, and neither follows a layer value. Layer values fitted to take the pin part in
# (M2 0.130 fF/um) brought the excess down to 7% but moved the worst setup change from global route
# to the routed design from -14.8 to -41.4 ps and the hold tails by 3 ps at most.

# signal: data nets and clock leaves over their placement length (462,472 um)
set_wire_rc -signal -resistance 4.224E-02 -capacitance 1.697E-01

# clock: the clock trunk over its placement length (7,421 um); leaves take the signal values
set_wire_rc -clock -resistance 2.510E-02 -capacitance 1.275E-01
