# Registers in the units that the patch changes. Their endpoints are proved equal or
# rebuilt, whatever the random signatures say, since a decode of a 6- or 10-bit index
# is too rare for them.
u_config.*
u_ahb_slave.*
u_lanes.u_readout.*
