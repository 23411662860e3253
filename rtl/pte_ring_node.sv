// Register ring node that forwards every byte and serves reads and writes to its own address.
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
  logic [7:0] header;
  logic       data_cycle;
  logic       hit;

  // PACKET FRAMING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_byte <= 1'b0;
      header <= 8'h00;
    end else begin
      if (in_valid && !data_byte) begin
        header <= in_data;
      end
      data_byte <= in_valid && !data_byte;
    end
  end

  assign data_cycle = in_valid && data_byte;
  assign hit = data_cycle && (header[6:4] == NODE_ADDRESS);
  assign read_register = header[3:0];

  // FORWARDING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 8'h00;
    end else begin
      out_valid <= in_valid;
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
