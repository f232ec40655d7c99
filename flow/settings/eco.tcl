# Timing ECO

# Skew trim in the first functional round. The session times late arrivals with the 1.05 derate,
# so a window of 72 ps is about 68.6 ps at SS without derate, which leaves room under the 80 ps
# limit for the routing that follows.
set skew_trim_window 72.0
set skew_trim_steps 3
