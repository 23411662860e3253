# Deliberately planted fault for rtl/pte_lane.sv: bit 4 of lane 6's bin_step stuck at 1
s/^    bin_step <= step_product;$/    bin_step <= (INDEX == 6) ? (step_product | 12'h010) : step_product;/
