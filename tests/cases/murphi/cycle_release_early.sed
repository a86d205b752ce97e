# model: order_cycle
# expect: held descriptor on the fabric bus before an earlier posted write was on sched_data
# expect: held descriptor passed an older one of its class and egress
# Release once the departed token reaches barrier - 1.
s/(departed + TOKEN_COUNT - barrier) % TOKEN_COUNT < TOKEN_HALF/(departed + TOKEN_COUNT + 1 - barrier) % TOKEN_COUNT < TOKEN_HALF/
