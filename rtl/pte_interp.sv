// Four-tap polyphase interpolator and descrambler feeding the lane chain.
module pte_interp (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  // slot from block control
  input  logic             slot_valid,
  input  logic [5:0]       slot_symbol,
  input  logic [3:0]       slot_delay,
  input  logic [2:0]       slot_group,
  input  logic             slot_set,
  input  logic             slot_bank,
  input  logic             held_valid,
  input  logic             held_bank,
  input  logic [1:0]       held_index,
  input  logic [1:0]       rotation,  // one cycle after the slot
  // sample RAM read data, index {buffer, odd}
  input  logic [3:0][23:0] ram_read_data,
  output logic             interp_busy,
  // symbol bus
  output logic             sym_valid,
  output logic             sym_first,
  output logic             sym_last,
  output logic [12:0]      sym_i,
  output logic [12:0]      sym_q,
  output logic [2:0]       sym_group,
  output logic [3:0]       sym_delay,
  output logic             sym_set
);

  logic gated_clk;
  logic gate_enable;

  // read stage
  logic        read_valid;
  logic [5:0]  read_symbol;
  logic [3:0]  read_delay;
  logic [2:0]  read_group;
  logic        read_set;
  logic        read_bank;
  logic        read_held_valid;
  logic        read_held_bank;
  logic [1:0]  read_held_index;

  // capture stage
  logic        capture_valid;
  logic [5:0]  capture_symbol;
  logic [3:0]  capture_delay;
  logic [2:0]  capture_group;
  logic        capture_set;
  logic        capture_bank;
  logic [1:0]  capture_rotation;
  logic        capture_held_valid;
  logic        capture_held_bank;
  logic [1:0]  capture_held_index;
  logic [23:0] capture_even;
  logic [23:0] capture_odd;

  // tap window stage
  logic                  window_valid;
  logic                  window_first;
  logic                  window_last;
  logic [3:0]            window_delay;
  logic [2:0]            window_group;
  logic                  window_set;
  logic [1:0]            window_rotation;
  logic [2:0][23:0]      window;  // samples 3 to 5 of the tap window
  logic [5:1][23:0]      window_next;
  logic [3:0][23:0]      taps;
  logic [1:0][3:0][47:0] held;  // first four pairs of a window, two banks
  logic [23:0]           sample_a;
  logic [47:0]           pair_b;
  logic [47:0]           pair_c;
  logic                  window_offset;

  // product stage
  logic             product_valid;
  logic             product_first;
  logic             product_last;
  logic [3:0]       product_delay;
  logic [2:0]       product_group;
  logic             product_set;
  logic [1:0]       product_rotation;
  logic [3:0][18:0] product_i;
  logic [3:0][18:0] product_q;
  logic [3:0][11:0] tap_i;
  logic [3:0][11:0] tap_q;
  logic [3:0][18:0] term_i;
  logic [3:0][18:0] term_q;

  // sum stage
  logic        sum_valid;
  logic        sum_first;
  logic        sum_last;
  logic [3:0]  sum_delay;
  logic [2:0]  sum_group;
  logic        sum_set;
  logic [1:0]  sum_rotation;
  logic [19:0] total_i;
  logic [19:0] total_q;
  logic [12:0] sum_i;
  logic [12:0] sum_q;

  // CLOCK GATE
  assign interp_busy = read_valid || read_held_valid || capture_valid || capture_held_valid || window_valid
                    || product_valid || sum_valid || sym_valid;
  assign gate_enable = slot_valid || held_valid || interp_busy;

  pte_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // READ STAGE
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_symbol <= 6'd0;
      read_delay <= 4'd0;
      read_group <= 3'd0;
      read_set <= 1'b0;
      read_bank <= 1'b0;
      read_held_valid <= 1'b0;
      read_held_bank <= 1'b0;
      read_held_index <= 2'd0;
    end else begin
      read_valid <= slot_valid;
      read_symbol <= slot_symbol;
      read_delay <= slot_delay;
      read_group <= slot_group;
      read_set <= slot_set;
      read_bank <= slot_bank;
      read_held_valid <= held_valid;
      read_held_bank <= held_bank;
      read_held_index <= held_index;
    end
  end

  // CAPTURE STAGE
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_symbol <= 6'd0;
      capture_delay <= 4'd0;
      capture_group <= 3'd0;
      capture_set <= 1'b0;
      capture_bank <= 1'b0;
      capture_rotation <= 2'd0;
      capture_held_valid <= 1'b0;
      capture_held_bank <= 1'b0;
      capture_held_index <= 2'd0;
    end else begin
      capture_valid <= read_valid;
      capture_symbol <= read_symbol;
      capture_delay <= read_delay;
      capture_group <= read_group;
      capture_set <= read_set;
      capture_bank <= read_bank;
      capture_rotation <= rotation;
      capture_held_valid <= read_held_valid;
      capture_held_bank <= read_held_bank;
      capture_held_index <= read_held_index;
    end
  end

  // Read data is valid after the falling edge and is taken at the next rising edge.
  always_ff @(posedge gated_clk) begin
    if (read_valid || read_held_valid) begin
      capture_even <= read_set ? ram_read_data[2] : ram_read_data[0];
      capture_odd <= read_set ? ram_read_data[3] : ram_read_data[1];
    end
  end

  // TAP WINDOW
  // A pass at delay index di holds pairs k + di[3] to k + di[3] + 2 for symbol k. It starts on three
  // held pairs and shifts in one pair per symbol, the held pair 3 first when di[3] is 0. Sample 0 of
  // the window is never a tap, so it is not kept.
  assign window_offset = capture_delay[3];
  assign sample_a = window_offset ? held[capture_bank][1][47:24] : held[capture_bank][0][47:24];
  assign pair_b = window_offset ? held[capture_bank][2] : held[capture_bank][1];
  assign pair_c = window_offset ? held[capture_bank][3] : held[capture_bank][2];

  always_comb begin
    if (capture_symbol == 6'd0) begin
      window_next = {pair_c, pair_b, sample_a};
    end else if ((capture_symbol == 6'd1) && !window_offset) begin
      window_next = {held[capture_bank][3], window};
    end else begin
      window_next = {capture_odd, capture_even, window};
    end
  end

  // Taps start at window sample 1 for an even floor(d/4) and at sample 2 for an odd one. They are
  // registered here so that the product stage holds no tap selection.
  always_ff @(posedge gated_clk) begin
    if (capture_valid) begin
      window <= window_next[5:3];
      if (capture_delay[2]) begin
        taps <= window_next[5:2];
      end else begin
        taps <= window_next[4:1];
      end
    end
    if (capture_held_valid) begin
      held[capture_held_bank][capture_held_index] <= {capture_odd, capture_even};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_first <= 1'b0;
      window_last <= 1'b0;
      window_delay <= 4'd0;
      window_group <= 3'd0;
      window_set <= 1'b0;
      window_rotation <= 2'd0;
    end else begin
      window_valid <= capture_valid;
      window_first <= capture_symbol == 6'd0;
      window_last <= capture_symbol == 6'd35;
      window_delay <= capture_delay;
      window_group <= capture_group;
      window_set <= capture_set;
      window_rotation <= capture_rotation;
    end
  end

  // TAP PRODUCTS
  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      tap_i[tap] = taps[tap][11:0];
      tap_q[tap] = taps[tap][23:12];
    end
  end

  always_comb begin
    case (window_delay[1:0])
      2'd0: begin
        term_i[0] = 19'sd0;
        term_i[1] = 19'(signed'(tap_i[1])) * 19'sd128;
        term_i[2] = 19'sd0;
        term_i[3] = 19'sd0;
        term_q[0] = 19'sd0;
        term_q[1] = 19'(signed'(tap_q[1])) * 19'sd128;
        term_q[2] = 19'sd0;
        term_q[3] = 19'sd0;
      end
      2'd1: begin
        term_i[0] = 19'(signed'(tap_i[0])) * -19'sd7;
        term_i[1] = 19'(signed'(tap_i[1])) * 19'sd105;
        term_i[2] = 19'(signed'(tap_i[2])) * 19'sd35;
        term_i[3] = 19'(signed'(tap_i[3])) * -19'sd5;
        term_q[0] = 19'(signed'(tap_q[0])) * -19'sd7;
        term_q[1] = 19'(signed'(tap_q[1])) * 19'sd105;
        term_q[2] = 19'(signed'(tap_q[2])) * 19'sd35;
        term_q[3] = 19'(signed'(tap_q[3])) * -19'sd5;
      end
      2'd2: begin
        term_i[0] = 19'(signed'(tap_i[0])) * -19'sd8;
        term_i[1] = 19'(signed'(tap_i[1])) * 19'sd72;
        term_i[2] = 19'(signed'(tap_i[2])) * 19'sd72;
        term_i[3] = 19'(signed'(tap_i[3])) * -19'sd8;
        term_q[0] = 19'(signed'(tap_q[0])) * -19'sd8;
        term_q[1] = 19'(signed'(tap_q[1])) * 19'sd72;
        term_q[2] = 19'(signed'(tap_q[2])) * 19'sd72;
        term_q[3] = 19'(signed'(tap_q[3])) * -19'sd8;
      end
      default: begin
        term_i[0] = 19'(signed'(tap_i[0])) * -19'sd5;
        term_i[1] = 19'(signed'(tap_i[1])) * 19'sd35;
        term_i[2] = 19'(signed'(tap_i[2])) * 19'sd105;
        term_i[3] = 19'(signed'(tap_i[3])) * -19'sd7;
        term_q[0] = 19'(signed'(tap_q[0])) * -19'sd5;
        term_q[1] = 19'(signed'(tap_q[1])) * 19'sd35;
        term_q[2] = 19'(signed'(tap_q[2])) * 19'sd105;
        term_q[3] = 19'(signed'(tap_q[3])) * -19'sd7;
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (window_valid) begin
      product_i <= term_i;
      product_q <= term_q;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_delay <= 4'd0;
      product_group <= 3'd0;
      product_set <= 1'b0;
      product_rotation <= 2'd0;
    end else begin
      product_valid <= window_valid;
      product_first <= window_first;
      product_last <= window_last;
      product_delay <= window_delay;
      product_group <= window_group;
      product_set <= window_set;
      product_rotation <= window_rotation;
    end
  end

  // TAP SUM
  assign total_i = 20'(signed'(product_i[0])) + 20'(signed'(product_i[1])) + 20'(signed'(product_i[2]))
                 + 20'(signed'(product_i[3]));
  assign total_q = 20'(signed'(product_q[0])) + 20'(signed'(product_q[1])) + 20'(signed'(product_q[2]))
                 + 20'(signed'(product_q[3]));

  always_ff @(posedge gated_clk) begin
    if (product_valid) begin
      sum_i <= 13'(signed'(total_i) >>> 7);
      sum_q <= 13'(signed'(total_q) >>> 7);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
      sum_delay <= 4'd0;
      sum_group <= 3'd0;
      sum_set <= 1'b0;
      sum_rotation <= 2'd0;
    end else begin
      sum_valid <= product_valid;
      sum_first <= product_first;
      sum_last <= product_last;
      sum_delay <= product_delay;
      sum_group <= product_group;
      sum_set <= product_set;
      sum_rotation <= product_rotation;
    end
  end

  // DESCRAMBLE AND SYMBOL BUS
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_first <= 1'b0;
      sym_last <= 1'b0;
      sym_i <= 13'd0;
      sym_q <= 13'd0;
      sym_group <= 3'd0;
      sym_delay <= 4'd0;
      sym_set <= 1'b0;
    end else begin
      sym_valid <= sum_valid;
      sym_first <= sum_first;
      sym_last <= sum_last;
      sym_group <= sum_group;
      sym_delay <= sum_delay;
      sym_set <= sum_set;
      case (sum_rotation)
        2'd0: begin
          sym_i <= sum_i;
          sym_q <= sum_q;
        end
        2'd1: begin
          sym_i <= sum_q;
          sym_q <= -sum_i;
        end
        2'd2: begin
          sym_i <= -sum_i;
          sym_q <= -sum_q;
        end
        default: begin
          sym_i <= -sum_q;
          sym_q <= sum_i;
        end
      endcase
    end
  end

endmodule
