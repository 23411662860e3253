`timescale 1ns / 1ps

module scan_tb;
  `include "chains.svh"

  localparam int CHAINS = 9;
  localparam int EXTRA_CYCLES = 256;

  // LONGEST CHAIN
  function automatic int longest();
    int result = 1;
    foreach (TRACED_LENGTH[k])
      if (TRACED_LENGTH[k] > result)
        result = TRACED_LENGTH[k];
    return result;
  endfunction

  localparam int CYCLES = longest() + EXTRA_CYCLES;
  localparam int MAX_LAG = CYCLES - EXTRA_CYCLES / 2;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial forever #20 clk = ~clk;

  initial begin
    #10;
    forever #20 ring_clk = ~ring_clk;
  end

  // DESIGN
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;
  wire s_axis_tready;
  wire [31:0] corr_data;
  wire corr_valid;
  wire [7:0] ring_out_data;
  wire ring_out_valid;

  pte dut (
    .clk(clk),
    .rst_n(1'b1),
    .s_axis_tdata(32'd0),
    .s_axis_tuser(4'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .corr_data(corr_data),
    .corr_valid(corr_valid),
    .corr_ready(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in_data(8'd0),
    .ring_in_valid(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // PATTERN AND RESPONSE
  // Each chain gets its own pattern, so a chain that reaches another chain's output shows no match.
  logic applied [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];

  initial begin
    for (int k = 0; k < CHAINS; k++)
      for (int n = 0; n < CYCLES; n++)
        applied[k][n] = $urandom() & 1;
  end

  // Data changes and the output is sampled at the falling edge, half a period from the shift edge.
  for (genvar k = 0; k < CHAINS; k++) begin : g_chain
    initial shift(k);
  end

  task automatic shift(int k);
    for (int n = 0; n < CYCLES; n++) begin
      if (k < CHAINS - 1)
        @(negedge clk);
      else
        @(negedge ring_clk);
      observed[k][n] = scan_out[k];
      scan_in[k] = applied[k][n];
    end
  endtask

  // CHECK
  function automatic bit delayed_copy(int k, int lag);
    for (int n = lag; n < CYCLES; n++)
      if (observed[k][n] !== applied[k][n - lag])
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    automatic int failures = 0;

    repeat (CYCLES + 2) @(posedge clk);
    @(posedge ring_clk);

    for (int k = 0; k < CHAINS; k++) begin
      automatic int found = -1;
      automatic int unknown = 0;
      for (int lag = 1; lag <= MAX_LAG; lag++)
        if (delayed_copy(k, lag)) begin
          found = lag;
          break;
        end
      for (int n = (found > 0 ? found : MAX_LAG); n < CYCLES; n++)
        if ($isunknown(observed[k][n]))
          unknown++;
      if (found == TRACED_LENGTH[k] && found > 0 && unknown == 0) begin
        $display("scan_tb: chain %0d pass, traced %0d, shifted %0d", k, TRACED_LENGTH[k], found);
      end else begin
        failures++;
        if (found < 0)
          $display("scan_tb: chain %0d FAIL, traced %0d, shifted pattern not seen at any delay up to %0d (%0d unknown bits)",
                   k, TRACED_LENGTH[k], MAX_LAG, unknown);
        else
          $display("scan_tb: chain %0d FAIL, traced %0d, shifted %0d (%0d unknown bits)",
                   k, TRACED_LENGTH[k], found, unknown);
      end
    end

    if (failures == 0)
      $display("scan_tb: PASS, %0d chains shifted for %0d cycles", CHAINS, CYCLES);
    else
      $error("scan_tb: FAIL, %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
