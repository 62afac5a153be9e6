# Clock-path slew limit for the clock_slew case of check_targets.py
set_max_transition 60 -clock_path [all_clocks]
