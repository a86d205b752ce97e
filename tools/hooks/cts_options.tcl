# Clock tree options of the router

# build the latency left on register clock pins as skew
# The scoreboard's offset group keeps its planned latency through the tree
# stage, and the builder balances those registers among themselves at it.
lappend tree_options -latency_as_skew
