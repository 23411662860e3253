# Deliberately planted fault for rtl/pte_lane.sv: bit 5 of lane 3's bin_step stuck at 0
s/^    bin_step <= step_product;$/    bin_step <= (INDEX == 3) ? (step_product \& ~12'h020) : step_product;/
