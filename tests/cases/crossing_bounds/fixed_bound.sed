s/^set crossing_bound .*/set crossing_bound 7.22/
