0,/-reference_pin \[get_pins {/s/-reference_pin \[get_pins {/-reference_pin [get_pins {moved_/
