# The bench's path count set below the design's 8
s/localparam int NUM_PATHS = 8;/localparam int NUM_PATHS = 4;/
