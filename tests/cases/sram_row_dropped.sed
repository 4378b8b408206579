# One SRAM's rows taken out of the routed table
/u_inflight.u_slot1.u_mem/d
