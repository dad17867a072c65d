# Top clock trunk, with its layers

# Build the trunk, the taps and the gated trees
source $::env(TOP_TRUNK_SCRIPT)

# Keep the trunk on the upper layers
# The layer range of one net is the router's own command, so it stands here and not in the layout script.
set_net_routing -layers $::env(TOP_TRUNK_LAYERS) [lmap net $::trunk_nets {$net getName}]
