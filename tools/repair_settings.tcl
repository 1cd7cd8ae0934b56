# Repair settings of the top on its global routes

# Leave out the router's cures of nets that switching neighbours may disturb. They
# buffer every net into or over a hardened partition, which no sign-off limit asks
# for, and took 6,543 buffers at the top of release 1.1.
set_signoff_parts -noise_cures 0
