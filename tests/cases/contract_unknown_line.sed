s/^set insertion_tolerance 4.0$/set insertion_tolerance 4.0\nset_insertion_guard 2.0/
