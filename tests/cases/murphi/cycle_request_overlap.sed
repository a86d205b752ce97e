# model: order_cycle
# expect: grant register set with the queue empty
# Leave the request of cycle t-1 out of the request rule.
s/ + (old.request_before ? 1 : 0)$//
