# Deliberately planted fault: drained in B0's block control no longer reads the copies of the previous cycle's slot and held-pair valids, so an abandoned frame with one held read in flight is released three cycles early.
/^  assign drained = /s/ && !slot_valid_sent && !held_valid_sent$//
