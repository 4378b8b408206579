# RESP_TIMEOUTS, the top bit of the event vector, keeps counting while the others are held
s/assign counter_count = counter_event & {COUNTERS{!counters_hold}};/assign counter_count = counter_event \& {1'b1, {(COUNTERS - 1){!counters_hold}}};/
