// Ring register file with the held configuration set.
module pte_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_valid,
  input  logic [3:0]  write_register,
  input  logic [7:0]  write_data,
  input  logic [3:0]  read_register,
  output logic [7:0]  read_data,
  input  logic        status_core_ready,
  input  logic        status_core_enabled,
  output logic        commit,
  output logic        held_enable,
  output logic [3:0]  held_shift,
  output logic [7:0]  held_step,
  output logic [17:0] held_seed
);

  localparam logic [3:0] REG_CTRL = 4'h0;
  localparam logic [3:0] REG_SHIFT = 4'h1;
  localparam logic [3:0] REG_STEP = 4'h2;
  localparam logic [3:0] REG_SEED0 = 4'h3;
  localparam logic [3:0] REG_SEED1 = 4'h4;
  localparam logic [3:0] REG_SEED2 = 4'h5;
  localparam logic [3:0] REG_COMMIT = 4'h6;
  localparam logic [3:0] REG_STATUS = 4'h7;
  localparam logic [3:0] REG_ID = 4'h8;

  localparam logic [3:0] DEFAULT_SHIFT = 4'd4;
  localparam logic [7:0] DEFAULT_STEP = 8'd57;
  localparam logic [17:0] DEFAULT_SEED = 18'h35B09;
  localparam logic [7:0] DESIGN_ID = 8'hD7;

  logic        enable;
  logic [3:0]  shift;
  logic [7:0]  step;
  logic [17:0] seed;

  // WORKING REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      shift <= DEFAULT_SHIFT;
      step <= DEFAULT_STEP;
      seed <= DEFAULT_SEED;
    end else if (write_valid) begin
      case (write_register)
        REG_CTRL:  enable <= write_data[0];
        REG_SHIFT: shift <= write_data[3:0];
        REG_STEP:  step <= write_data;
        REG_SEED0: seed[7:0] <= write_data;
        REG_SEED1: seed[15:8] <= write_data;
        REG_SEED2: seed[17:16] <= write_data[1:0];
        default:   ;
      endcase
    end
  end

  // HELD SET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit <= 1'b0;
      held_enable <= 1'b0;
      held_shift <= DEFAULT_SHIFT;
      held_step <= DEFAULT_STEP;
      held_seed <= DEFAULT_SEED;
    end else begin
      commit <= write_valid && (write_register == REG_COMMIT);
      if (write_valid && (write_register == REG_COMMIT)) begin
        held_enable <= enable;
        held_shift <= shift;
        held_step <= step;
        held_seed <= seed;
      end
    end
  end

  // READ MUX
  always_comb begin
    case (read_register)
      REG_CTRL:   read_data = {7'd0, enable};
      REG_SHIFT:  read_data = {4'd0, shift};
      REG_STEP:   read_data = step;
      REG_SEED0:  read_data = seed[7:0];
      REG_SEED1:  read_data = seed[15:8];
      REG_SEED2:  read_data = {6'd0, seed[17:16]};
      REG_STATUS: read_data = {6'd0, status_core_enabled, status_core_ready};
      REG_ID:     read_data = DESIGN_ID;
      default:    read_data = 8'h00;
    endcase
  end

endmodule
