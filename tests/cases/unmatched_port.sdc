# Deliberate test bug: the partition's constraints plus a delay on a port that does not exist.
source flow/sdc/mbd_part.sdc
set_input_delay -clock core_clk -max 330 [get_ports desc_tuser]
