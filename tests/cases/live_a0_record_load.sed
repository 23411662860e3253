# Deliberately planted fault: the frame records are loaded in every cycle, so the record of the buffer that is not being filled follows the waiting set
s/^      if (!ring_in_reset && accept && frame_mark && open_new) begin$/      if (!ring_in_reset) begin/
