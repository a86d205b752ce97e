# model: order_messages
# expect: held descriptor left before an earlier posted write to its egress
# expect: held descriptor passed an older one of its class and egress
# Narrow the tokens to one bit.
s/^  TOKEN_COUNT: 4;/  TOKEN_COUNT: 2;/
s/^  TOKEN_HALF: 2;/  TOKEN_HALF: 1;/
