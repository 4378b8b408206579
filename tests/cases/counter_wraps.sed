# The error counters' stop at 0xFFFF removed, so every counter wraps to 0
s/ && (counter\[i\] != 16'hFFFF)//
