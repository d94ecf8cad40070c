insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name spine_clock_pad -net_name spine_clock_pad
