# Planted fault in B0's pte_interp.sv: window_fraction resets to 0, and capture_erased loads on held reads only.
s/^\(      window_fraction <= \)4'b0001;$/\14'b0000;/
s/^\(      \)\(capture_erased <= read_set ? .*\)$/\1if (read_held_valid) \2/
