# model: order_cycle
# expect: held descriptor on the fabric bus before an earlier posted write was on sched_data
# expect: held descriptor passed an older one of its class and egress
# Count tokens modulo 6, so that half the range is 3 instead of 4. One
# credit per class is enough to reach the bound.
s/^  TOKEN_COUNT: 8;/  TOKEN_COUNT: 6;/
s/^  TOKEN_HALF: 4;/  TOKEN_HALF: 3;/
s/^  WAIT_DEPTH: 4;/  WAIT_DEPTH: 2;/
s/^  CLASS_CREDIT: 2;/  CLASS_CREDIT: 1;/
