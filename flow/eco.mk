# ECO stage on the routed database
