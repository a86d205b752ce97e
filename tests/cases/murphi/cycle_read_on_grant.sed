# model: order_cycle
# expect: head select takes a word the macro did not show
# Read the macro only on the edge that pops the head, as the plan did
# before its review.
s/^      if old.held = 0 then$/      if !old.grant then/
