// Correction word output: register stages to the west edge and a valid/ready port with one waiting word.
module pte_corr_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  output logic [31:0] corr_data,
  output logic        corr_valid,
  input  logic        corr_ready
);

  // TRANSPORT STAGES

  logic        east_valid;
  logic        middle_valid;
  logic [31:0] east_data;
  logic [31:0] middle_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_valid   <= 1'b0;
      middle_valid <= 1'b0;
    end else begin
      east_valid   <= word_valid;
      middle_valid <= east_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      east_data <= word_data;
    end
    if (east_valid) begin
      middle_data <= east_data;
    end
  end

  // PORT AND WAITING WORD

  // A word arriving while the port holds an unaccepted word waits behind it, and a newer arrival replaces the
  // waiting word.
  logic        waiting_valid;
  logic [31:0] waiting_data;
  logic        port_free;

  assign port_free = !corr_valid || corr_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_valid    <= 1'b0;
      corr_data     <= 32'd0;
      waiting_valid <= 1'b0;
    end else if (port_free) begin
      if (waiting_valid) begin
        corr_valid    <= 1'b1;
        corr_data     <= waiting_data;
        waiting_valid <= middle_valid;
      end else begin
        corr_valid <= middle_valid;
        if (middle_valid) begin
          corr_data <= middle_data;
        end
      end
    end else if (middle_valid) begin
      waiting_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (middle_valid && (!port_free || waiting_valid)) begin
      waiting_data <= middle_data;
    end
  end

endmodule
