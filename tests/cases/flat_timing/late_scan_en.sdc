# scan_en allowed to change until 1 ns after the rise of tck, where the
# protocol ends its window 1 ns before, so it moves after u_part0's flops
# have taken that edge
set_input_delay -clock tck -max 13500 [get_ports scan_en]
