# Release 3.0's dead-link count: every expiry while draining counts, locked or not
s/assign expiry_counts = rx_locked | (unlocked_markers == 5'd16);/assign expiry_counts = 1'b1;/
