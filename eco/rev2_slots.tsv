# Spare sets of the revision 2 ECO, taken in this order. A slot with a flop takes a set on
# that clock. Its place is the middle of the pins that its gates tap, or a point on the line
# between two slots taken before it.
slot	clock	place
drop	core_clk	taps
start	any	taps
status	core_clk	taps
missed	core_clk	status status 0
ring	ring_clk	taps
read	any	taps
id	any	taps
hop1	any	start missed 0.25
hop2	any	start missed 0.5
hop3	any	start missed 0.75
