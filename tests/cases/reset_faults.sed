# the acknowledge flop and the pause flop of lane 1 load an unknown value
/\\u_registers\.reg_ack\$_SDFF_PN0_  (/,/);/s/\.D([^)]*)/.D(1'bx)/
/\\g_lane\[1\]\.u_tx\.tx_pause\$_SDFF_PN1_  (/,/);/s/\.D([^)]*)/.D(1'bx)/
