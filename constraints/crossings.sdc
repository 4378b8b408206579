# Clock-domain crossings, in ps

# Lane pointers and flags
foreach lane {0 1 2 3} {
    set slice u_lane$lane

    # Gray write pointer and the lane's reset and overflow flags into core_clk.
    # Each is caught by a two-flop synchronizer, so the path is bounded rather
    # than timed against an unrelated clock.
    set_max_delay -ignore_clock_latency 600 \
        -from [get_cells "$slice.write_gray* $slice.lane_hold* $slice.overflow_toggle*"] \
        -to [get_pins "$slice.u_write_gray_sync.meta*/D $slice.u_hold_sync.meta*/D $slice.u_overflow_sync.meta*/D"]
    # The synchronizer takes any arrival time, so there is no hold requirement.
    set_false_path -hold \
        -from [get_cells "$slice.write_gray* $slice.lane_hold* $slice.overflow_toggle*"] \
        -to [get_pins "$slice.u_write_gray_sync.meta*/D $slice.u_hold_sync.meta*/D $slice.u_overflow_sync.meta*/D"]

    # Gray read pointer and the aligner's search flag into rx_clkN, through
    # two-flop synchronizers as above.
    set_max_delay -ignore_clock_latency 600 \
        -from [get_cells "$slice.read_gray* u_align.align_search*"] \
        -to [get_pins "$slice.u_read_gray_sync.meta*/D $slice.u_search_sync.meta*/D"]
    # No hold requirement into a synchronizer.
    set_false_path -hold \
        -from [get_cells "$slice.read_gray* u_align.align_search*"] \
        -to [get_pins "$slice.u_read_gray_sync.meta*/D $slice.u_search_sync.meta*/D"]
}

# Register ring handshake
# The access toggle and the ring-in-reset flag go into core_clk through a
# two-flop synchronizer, so the path is bounded rather than timed.
set_max_delay -ignore_clock_latency 600 \
    -from [get_cells {u_ring.access_toggle* u_ring.ring_in_reset*}] \
    -to [get_pins u_regs.u_access_sync.meta*/D]
# No hold requirement into a synchronizer.
set_false_path -hold \
    -from [get_cells {u_ring.access_toggle* u_ring.ring_in_reset*}] \
    -to [get_pins u_regs.u_access_sync.meta*/D]

# The acknowledge toggle and the core-in-reset flag go back the same way.
set_max_delay -ignore_clock_latency 600 \
    -from [get_cells {u_regs.access_ack_toggle* u_regs.core_in_reset*}] \
    -to [get_pins u_ring.u_access_sync.meta*/D]
# No hold requirement into a synchronizer.
set_false_path -hold \
    -from [get_cells {u_regs.access_ack_toggle* u_regs.core_in_reset*}] \
    -to [get_pins u_ring.u_access_sync.meta*/D]

# Address and write data stay in the ring's packet register from the request
# toggle until the acknowledge, and the core captures them only after it has
# synchronized the toggle. One core period bounds their skew against the toggle.
set_max_delay -ignore_clock_latency [dict get $grade core] \
    -from [get_cells {u_ring.packet_address* u_ring.packet_command* u_ring.packet_data*}] \
    -to [get_pins {u_regs.held_address*/D u_regs.held_write*/D u_regs.held_data*/D}]
# Held data has no hold requirement at the capturing flops.
set_false_path -hold \
    -from [get_cells {u_ring.packet_address* u_ring.packet_command* u_ring.packet_data*}] \
    -to [get_pins {u_regs.held_address*/D u_regs.held_write*/D u_regs.held_data*/D}]

# Read data and status stay in the core's flops from the acknowledge toggle until
# the next access, and the ring reads them only after it has synchronized the
# toggle. One ring period bounds them.
set_max_delay -ignore_clock_latency 4000 \
    -from [get_cells {u_regs.access_read_data* u_regs.access_status*}] \
    -to [get_pins {u_ring.packet_command*/D u_ring.packet_data*/D}]
# Held data has no hold requirement at the capturing flops.
set_false_path -hold \
    -from [get_cells {u_regs.access_read_data* u_regs.access_status*}] \
    -to [get_pins {u_ring.packet_command*/D u_ring.packet_data*/D}]
