# Staging rules before the staging change: no priority for a FIFO of three beats, a beat from the
# store starts as not waited, and a beat behind a head does not hold back its group's launch
s/(|crowded_request) ? crowded_request : //
s/head_waited <= (head_valid \&\& !pop) || from_store;/head_waited <= head_valid \&\& !pop;/
s/ \&\& !group_behind\[\([0-3]\)\];/;/
