# Deliberately planted fault, mutant 104 of B0: record_load is inverted as the condition of the frame-record write, so the record follows the waiting set in every cycle but the one after a frame start
s/^      if (record_load) begin$/      if (!record_load) begin/
