# Tie one flop's scan enable low in the lane 1 chain. The chain still traces
# from SI to QN, so only the shift simulation can see the fault.
/\\u_lane1\.word\[7\]\$_DFF_P_ /,/;/ s/\.SE([^)]*)/.SE(1'b0)/
