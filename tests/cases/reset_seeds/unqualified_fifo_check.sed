# drop the reset qualifiers of the transmit FIFO check
s/if (reset_applied \&\& reset_n \&\& tx_reset_n \&\& tx_write) begin/if (reset_n \&\& tx_write) begin/
