s/-reference_pin \[get_pins {\([^}]*\)\/CLK}\]/-reference_pin [get_pins {\1_missing\/CLK}]/
