# Tie one flop's scan enable low in the lane 1 chain. The chain still runs from
# SI to QN, so the trace sees the fault only at the SE pin, and the shift
# simulation sees it in the output stream.
/\\u_lane1\.word\[7\]\$_DFF_P_ /,/;/ s/\.SE([^)]*)/.SE(1'b0)/
