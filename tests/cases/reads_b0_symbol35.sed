# Planted fault in B0's pte_block_ctrl.sv: block_read also reads at symbol 35, whose next slot takes held pairs only.
/assign block_read = /s/ && (slot_symbol != 6'd35)//
