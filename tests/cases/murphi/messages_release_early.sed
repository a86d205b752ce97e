# model: order_messages
# expect: held descriptor left before an earlier posted write to its egress
# expect: held descriptor passed an older one of its class and egress
# Release once the departed token reaches barrier - 1.
s/(departed + TOKEN_COUNT - barrier) % TOKEN_COUNT < TOKEN_HALF/(departed + TOKEN_COUNT + 1 - barrier) % TOKEN_COUNT < TOKEN_HALF/
