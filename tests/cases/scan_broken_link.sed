# Cut one link of the lane 2 chain: this flop's scan input is tied low.
/\\u_lane2\.word\[7\]\$_DFF_P_ /,/;/ s/\.SI([^)]*)/.SI(1'b0)/
