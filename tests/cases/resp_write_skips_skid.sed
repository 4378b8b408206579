# Release 3.0's response queue: a write that misses the output register always goes to the store
s/assign skid_from_write = resp_write_valid \&\& !stored_any \&\&/assign skid_from_write = 1'b0 \&\& !stored_any \&\&/
