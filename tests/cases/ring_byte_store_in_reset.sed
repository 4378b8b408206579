# The ring node's byte store ignores the ring reset, so the byte registered just before
# a reset can be stored in the reset's first cycle
s/^\(  assign byte_store = received_valid && \)!ring_rst\( && \)/\11'b1\2/
