# Timing ECO

# Skew trim in the first functional round. The session times late arrivals with the 1.05 derate,
# so a window of 72 ps is about 68.6 ps at SS without derate, which leaves room under the 80 ps
# limit for the routing that follows.
set skew_trim_window 72.0

# Repair margins of the edit sessions. A net that an edit makes or changes is timed on its
# placement estimate until it is routed and extracted, and the route session routes every net
# again. Between the estimates and the routed wires one setup path lost 10.3 ps and one hold path
# at least 5.1 ps, so a round with margins of 10 and 5 ps missed both by 0.2 and 0.1 ps and needed a
# second; with 20 and 10 ps the first round routed clean.
set eco_setup_margin 20
set eco_hold_margin 10

# Setup slack under which a net is kept from the shift edit. Three hold buffers of about 30 ps each,
# put by the shift edit on a net that a functional path shares, once cost 55 ps of setup.
set eco_shift_setup_margin 100
