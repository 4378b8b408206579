# Give resp_valid 100 ps more of the cycle outside the block than the specification allows
/\[get_ports {resp_valid}\]$/s/^set_output_delay 425\.0000 \(.* -max \)/set_output_delay 525.0000 \1/
