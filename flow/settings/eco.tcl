# ECO on the routed design

set eco_rounds 1
