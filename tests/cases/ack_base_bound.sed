# The ACK to base bound tightened below the 5 cycles of the design
s/localparam int ACK_BASE_BOUND = 6;/localparam int ACK_BASE_BOUND = 4;/
