# core_clk is frozen elsewhere than the case's DEF puts it
place_pin -pin_name {core_clk} -layer M5 -location {28.428 0.042} -pin_size {0.024 0.084} -placed_status
place_pin -pin_name {ing_valid} -layer M4 -location {99.958 50.000} -pin_size {0.084 0.024} -placed_status
