# Deliberate test bug: every scan_in may change from the clock edge at the pin again, as in the hand-off
# SDC before the scan windows. Timed with the views, the chain heads must miss hold.
/^set_input_delay .* -min .*get_ports {scan_in\[/s/^set_input_delay [-0-9.]*/set_input_delay 0.0/
