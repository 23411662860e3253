// Energy bank: one 256-word macro with its port-0 pin registers and read capture register.
module pte_energy_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  output logic        pin_write,
  output logic [7:0]  pin_address,
  output logic [31:0] pin_data
);

  // PIN REGISTERS

  logic chip_select_n;
  logic write_enable_n;
  logic read_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_select_n  <= 1'b1;
      write_enable_n <= 1'b1;
      read_pending   <= 1'b0;
    end else begin
      chip_select_n  <= !request;
      write_enable_n <= !(request && write);
      read_pending   <= !chip_select_n && write_enable_n;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      pin_address <= address;
    end
    if (request && write) begin
      pin_data <= write_data;
    end
  end

  assign pin_write = !chip_select_n && !write_enable_n;

  // MACRO

  logic [31:0] macro_data;
  logic [31:0] unused_port1_data;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (clk),
    .csb0   (chip_select_n),
    .web0   (write_enable_n),
    .wmask0 (4'hF),
    .addr0  (pin_address),
    .din0   (pin_data),
    .dout0  (macro_data),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  (unused_port1_data)
  );

  // READ CAPTURE

  // The macro drives dout0 only after the falling edge, so the capture register loads at the next rising
  // edge and only after a read, because the macro's output is undefined in other cycles.
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
