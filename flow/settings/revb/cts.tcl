# Clock tree settings of revision B

# Each output's buffer drives its port alone. Release 1.2 put the buffer after the net's driver, so
# 287 outputs fed cells inside the block from the port's net, and the setup of inputs such as
# cfg_arvalid and rx_valid grew with the chip's load on cfg_arready and rx_ready.
set isolate_output_ports 1
