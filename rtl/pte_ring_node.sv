// Register ring node that forwards every byte of the packets that it takes and serves reads and writes to its own address.
module pte_ring_node (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] in_data,
  input  logic       in_valid,
  output logic [7:0] out_data,
  output logic       out_valid,
  output logic       write_valid,
  output logic [3:0] write_register,
  output logic [7:0] write_data,
  output logic [3:0] read_register,
  input  logic [7:0] read_data
);

  localparam logic [2:0] NODE_ADDRESS = 3'd3;

  logic       data_byte;  // next valid byte is a packet's data byte
  logic       live;       // a header has arrived since the node left reset
  logic [7:0] header;
  logic       data_cycle;
  logic       hit;
  logic       drop;

  // PACKET FRAMING
  // The framing flop follows every valid byte, also while the node is held in reset, so that the byte
  // count is right when the node leaves it. It has no reset: it clears at any edge with in_valid at 0.
  always_ff @(posedge clk) begin
    data_byte <= in_valid && !data_byte;
  end

  // A data byte that arrives before the first header after reset belongs to a packet whose header came
  // during reset. That packet is dropped whole: its data byte is neither served nor forwarded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= 1'b0;
      header <= 8'h00;
    end else if (in_valid && !data_byte) begin
      live <= 1'b1;
      header <= in_data;
    end
  end

  assign data_cycle = in_valid && data_byte;
  assign drop = data_cycle && !live;
  assign hit = data_cycle && live && (header[6:4] == NODE_ADDRESS);
  assign read_register = header[3:0];

  // FORWARDING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 8'h00;
    end else begin
      out_valid <= in_valid && !drop;
      if (hit && !header[7]) begin
        out_data <= read_data;
      end else begin
        out_data <= in_data;
      end
    end
  end

  // REGISTER WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_register <= 4'h0;
      write_data <= 8'h00;
    end else begin
      write_valid <= hit && header[7];
      if (hit && header[7]) begin
        write_register <= header[3:0];
        write_data <= in_data;
      end
    end
  end

endmodule
