# model: order_messages
# expect: held descriptor left before an earlier posted write to its egress
# expect: held descriptor passed an older one of its class and egress
# Let the partition fall more than one departure behind the scoreboard.
s/& (queues\[e\].words\[1\].ingress != HELD_PORT | !departure_unseen(e))//
