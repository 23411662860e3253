# Planted fault in B0's pte_block_ctrl.sv: block_read also reads at symbol 0 of delay indices 0 to 7.
/assign block_read = /s/ && (slot_symbol != 6'd0 || slot_delay\[3\])//
