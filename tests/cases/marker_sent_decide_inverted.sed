# Sign-off's survivor 20: the marker count of the dead-link rule rises in the cycles before a marker's decision
s/      marker_sent <= decide & ~stall & send_marker;/      marker_sent <= ~decide \& ~stall \& send_marker;/
