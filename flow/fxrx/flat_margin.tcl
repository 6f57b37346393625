# FLAT TIMING MARGIN ON INGRESS
# Flat timing of the hierarchy counts the ingress budget from the mean clock
# arrival over the partitions' registers as well as the top's, and derates
# that reference late while the partition's capture clock is derated early.
# On a trial layout an ingress path held by 37.8 ps in the top's own timing
# missed by 7.6 ps flat (runs/fxrx/14), so the flow repairs ingress against
# a budget 50 ps above the specification's 400 ps.
source /opt/signoff/sdc.tcl
set ingress [get_ports {ing*}]
set_input_delay {*}[at_mean_arrival clk_core] -max 450 $ingress
