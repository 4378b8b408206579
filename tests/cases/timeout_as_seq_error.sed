# Release 1.1's count: a response timeout also raises the sequence-error event
s/count_seq_error <= frame_seq_error;/count_seq_error <= frame_seq_error | timeout_fire;/
