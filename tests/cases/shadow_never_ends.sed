# The replay shadow held for good: a device NAK naming the frame after the last replay's copies is always ignored
s/nak_shadowed <= (shadow_left != 8'd0) \& (device_nak_seq == replay_end);/nak_shadowed <= (device_nak_seq == replay_end);/
