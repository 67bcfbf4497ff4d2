# the clock's pin net is held to the layers that the flow names (CLOCK_TRUNK_LAYERS); the router
# takes the trunk below it down the channel on M7 by itself
set_net_routing -layers $::env(CLOCK_TRUNK_LAYERS) [get_nets [[[[ord::get_db_block] findBTerm clk] getNet] getName]]
