module xprop_no_core_reset;
  xprop_tb #(.ASSERT_CORE_RESET(1'b0)) bench ();
endmodule
