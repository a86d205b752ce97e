# model: order_messages
# expect: liveness property "completions and posted writes drain" violated
# Credit both classes from one pool of two wait queue entries.
s/return class_count(c) < CLASS_CREDIT;/return wait_count < WAIT_DEPTH;/
s/^  WAIT_DEPTH: 4;/  WAIT_DEPTH: 2;/
s/^  CLASS_CREDIT: 2;/  CLASS_CREDIT: 1;/
