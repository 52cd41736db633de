place_pin -pin_name {core_clk} -layer M5 -location {50.000 0.042} -placed_status
