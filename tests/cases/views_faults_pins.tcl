# Pin plan of the view check's planted faults
place_pin -pin_name {row_tdata[0]} -layer met2 -location {20.01 110.0} -pin_size {0.28 1.0} -force_to_die_boundary
place_pin -pin_name {row_tready} -layer met2 -location {30.13 110.0} -pin_size {0.28 1.0} -force_to_die_boundary
place_pin -pin_name {rb_out[0]} -layer met2 -location {60.03 110.0} -pin_size {0.28 1.0} -force_to_die_boundary
place_pin -pin_name {clk} -layer met2 -location {80.15 110.0} -pin_size {0.28 1.0} -force_to_die_boundary
place_pin -pin_name {pat_data[0]} -layer met2 -location {20.01 0.0} -pin_size {0.28 1.0} -force_to_die_boundary
place_pin -pin_name {pat_ready} -layer met2 -location {40.25 0.0} -pin_size {0.28 1.0} -force_to_die_boundary
place_pin -pin_name {rb_in[0]} -layer met2 -location {60.03 0.0} -pin_size {0.28 1.0} -force_to_die_boundary
place_pin -pin_name {web_enc_a} -layer met3 -location {0.0 55.0} -pin_size {1.0 0.30} -force_to_die_boundary
