# Give resp_valid 600 ps of the cycle outside the block, more than either grade's budget allows
/\[get_ports {resp_valid}\]$/s/^set_output_delay [0-9.]* \(.* -max \)/set_output_delay 600.0000 \1/
