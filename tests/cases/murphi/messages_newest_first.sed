# model: order_messages
# expect: held descriptor passed an older one of its class and egress
# Offer the newest released entry of a class instead of the oldest.
s/if k = 0 & i <= wait_count then/if i <= wait_count then/
