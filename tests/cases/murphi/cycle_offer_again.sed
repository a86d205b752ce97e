# model: order_cycle
# expect: fabric output register offers a descriptor it already sent
# Let the fabric output register choose the entry it offers.
s/ & !(offer_valid & i = offer_index) then/ then/
