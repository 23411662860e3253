s/sum_valid_out <= !pass_bin\[5\];/sum_valid_out <= 1'b1;/
