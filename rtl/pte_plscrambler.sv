// Physical-layer scrambling rotations for the pilot blocks of a frame.
module pte_plscrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [17:0] seed,
  input  logic        take,
  output logic        next_ready,
  input  logic [5:0]  symbol_index,
  output logic [1:0]  rotation
);

  localparam logic [17:0] Y_START = 18'h247B8;
  localparam int PILOT_SYMBOLS = 36;
  localparam int DATA_SYMBOLS = 1440;

  typedef enum logic [1:0] {
    IDLE,
    COLLECT,
    SKIP,
    WAIT
  } phase_t;

  phase_t      phase;
  logic [10:0] count;
  logic [17:0] x;
  logic [17:0] y;
  logic [71:0] next_values;
  logic [71:0] current_values;
  logic [127:0] lookup_values;
  logic        z_i;
  logic        z_q;

  // SEQUENCE OUTPUT
  // z(i) and z(i + 131072) of the PL scrambling value R(i) = 2 z(i + 131072) + z(i), with the taps at which
  // each register holds index i + 131072 (DVB-S2 standard, ETSI EN 302 307-1, section 5.5.4).
  assign z_i = x[0] ^ y[0];
  assign z_q = x[4] ^ x[6] ^ x[15] ^ y[5] ^ y[6] ^ y[8] ^ y[9] ^ y[10] ^ y[11] ^ y[12] ^ y[13] ^ y[14]
             ^ y[15];

  // GENERATOR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      count <= 11'd0;
      x <= 18'd0;
      y <= 18'd0;
      next_values <= 72'd0;
      next_ready <= 1'b0;
    end else if (load) begin
      phase <= COLLECT;
      count <= 11'd0;
      x <= seed;
      y <= Y_START;
      next_ready <= 1'b0;
    end else begin
      if (take) begin
        next_ready <= 1'b0;
      end
      case (phase)
        COLLECT: begin
          next_values <= {z_q, z_i, next_values[71:2]};
          x <= {x[7] ^ x[0], x[17:1]};
          y <= {y[10] ^ y[7] ^ y[5] ^ y[0], y[17:1]};
          if (count == 11'(PILOT_SYMBOLS - 1)) begin
            phase <= SKIP;
            count <= 11'd0;
            next_ready <= 1'b1;
          end else begin
            count <= count + 11'd1;
          end
        end
        SKIP: begin
          x <= {x[7] ^ x[0], x[17:1]};
          y <= {y[10] ^ y[7] ^ y[5] ^ y[0], y[17:1]};
          if (count == 11'(DATA_SYMBOLS - 1)) begin
            phase <= WAIT;
            count <= 11'd0;
          end else begin
            count <= count + 11'd1;
          end
        end
        WAIT: begin
          if (!next_ready) begin
            phase <= COLLECT;
          end
        end
        default: ;
      endcase
    end
  end

  // CURRENT BLOCK
  assign lookup_values = {56'd0, current_values};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_values <= 72'd0;
      rotation <= 2'd0;
    end else begin
      if (take) begin
        current_values <= next_values;
      end
      rotation <= lookup_values[{symbol_index, 1'b0} +: 2];
    end
  end

endmodule
