s/^set insertion_tolerance .*/set insertion_tolerance 0.0/
