# SUPPLIES
# Buffers that placement repair added have no supply connection until the global rules are applied again.
global_connect
