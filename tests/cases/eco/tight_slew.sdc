# Appended to a copy of the flow constraints: a slew limit that the driver
# model of the input ports cannot meet.
set_max_transition 60 [current_design]
