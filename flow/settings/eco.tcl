# Timing ECO

# Skew trim in the first functional round. The session times late arrivals with the 1.05 derate,
# so a window of 72 ps is about 68.6 ps at SS without derate, which leaves room under the 80 ps
# limit for the routing that follows.
set skew_trim_window 72.0

# Repair margins of the edit sessions. A net that an edit makes or changes is timed on its
# placement estimate until it is routed and extracted, and the route session routes every net
# again, so setup is repaired with 10 ps in hand. A round that repaired to +4.4 ps routed to 0.0 ps.
set eco_setup_margin 10
set eco_hold_margin 5

# Setup slack under which a net is kept from the shift edit. Three hold buffers of about 30 ps each,
# put by the shift edit on a net that a functional path shares, once cost 55 ps of setup.
set eco_shift_setup_margin 100
