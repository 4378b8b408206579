# Release 3.0's framer: every device NAK naming an outstanding frame starts a replay
s/(nak_held & replay_hit & ~nak_shadowed)/(nak_held \& replay_hit)/
