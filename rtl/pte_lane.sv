// Doppler lane: rotates each pilot symbol by its bin's phase and sums one pass of 36 symbols.
module pte_lane #(
  parameter int LANES = 8,
  parameter int INDEX = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [7:0]         frame_step,

  input  logic               sym_valid_in,
  input  logic               sym_first_in,
  input  logic               sym_last_in,
  input  logic signed [12:0] sym_i_in,
  input  logic signed [12:0] sym_q_in,
  input  logic [2:0]         sym_group_in,
  input  logic [3:0]         sym_delay_in,
  input  logic               sym_set_in,

  output logic               sym_valid_out,
  output logic               sym_first_out,
  output logic               sym_last_out,
  output logic signed [12:0] sym_i_out,
  output logic signed [12:0] sym_q_out,
  output logic [2:0]         sym_group_out,
  output logic [3:0]         sym_delay_out,
  output logic               sym_set_out,

  input  logic               sum_valid_in,
  input  logic signed [17:0] sum_i_in,
  input  logic signed [17:0] sum_q_in,
  input  logic [4:0]         sum_bin_in,
  input  logic [3:0]         sum_delay_in,
  input  logic               sum_set_in,

  output logic               sum_valid_out,
  output logic signed [17:0] sum_i_out,
  output logic signed [17:0] sum_q_out,
  output logic [4:0]         sum_bin_out,
  output logic [3:0]         sum_delay_out,
  output logic               sum_set_out
);

  // CLOCK GATE

  logic gated_clk;
  logic lane_active;
  logic rotate_valid;
  logic product_valid;
  logic term_valid;

  assign lane_active = sym_valid_in | sym_valid_out | rotate_valid | product_valid | term_valid | sum_valid_in;

  pte_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (lane_active),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // CONTROL PIPELINE

  logic rotate_first;
  logic rotate_last;
  logic product_first;
  logic product_last;
  logic term_first;
  logic term_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid_out <= 1'b0;
      sym_first_out <= 1'b0;
      sym_last_out  <= 1'b0;
      rotate_valid  <= 1'b0;
      rotate_first  <= 1'b0;
      rotate_last   <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last  <= 1'b0;
      term_valid    <= 1'b0;
      term_first    <= 1'b0;
      term_last     <= 1'b0;
    end else begin
      sym_valid_out <= sym_valid_in;
      sym_first_out <= sym_valid_in & sym_first_in;
      sym_last_out  <= sym_valid_in & sym_last_in;
      rotate_valid  <= sym_valid_out;
      rotate_first  <= sym_first_out;
      rotate_last   <= sym_last_out;
      product_valid <= rotate_valid;
      product_first <= rotate_first;
      product_last  <= rotate_last;
      term_valid    <= product_valid;
      term_first    <= product_first;
      term_last     <= product_last;
    end
  end

  // SYMBOL CHAIN

  always_ff @(posedge gated_clk) begin
    sym_i_out     <= sym_i_in;
    sym_q_out     <= sym_q_in;
    sym_group_out <= sym_group_in;
    sym_delay_out <= sym_delay_in;
    sym_set_out   <= sym_set_in;
  end

  // PHASE ACCUMULATOR

  // The bin step is taken from the incoming group so that it is ready for symbol 1 of the pass.
  logic signed [6:0]  bin_offset;
  logic [11:0]        step_product;
  logic [11:0]        bin_step;
  logic [11:0]        phase;

  assign bin_offset   = 7'(int'(sym_group_in) * LANES + INDEX - 16);
  assign step_product = 12'(bin_offset * $signed({1'b0, frame_step}));

  always_ff @(posedge gated_clk) begin
    bin_step <= step_product;
    if (sym_valid_in && sym_first_in) begin
      phase <= 12'd0;
    end else begin
      phase <= phase + bin_step;
    end
  end

  // SINE TABLE

  function automatic logic [8:0] sine_entry(input logic [6:0] index);
    case (index)
      7'd0:  sine_entry = 9'd0;
      7'd1:  sine_entry = 9'd13;
      7'd2:  sine_entry = 9'd25;
      7'd3:  sine_entry = 9'd38;
      7'd4:  sine_entry = 9'd50;
      7'd5:  sine_entry = 9'd63;
      7'd6:  sine_entry = 9'd75;
      7'd7:  sine_entry = 9'd87;
      7'd8:  sine_entry = 9'd100;
      7'd9:  sine_entry = 9'd112;
      7'd10: sine_entry = 9'd124;
      7'd11: sine_entry = 9'd136;
      7'd12: sine_entry = 9'd148;
      7'd13: sine_entry = 9'd160;
      7'd14: sine_entry = 9'd172;
      7'd15: sine_entry = 9'd184;
      7'd16: sine_entry = 9'd196;
      7'd17: sine_entry = 9'd207;
      7'd18: sine_entry = 9'd218;
      7'd19: sine_entry = 9'd230;
      7'd20: sine_entry = 9'd241;
      7'd21: sine_entry = 9'd252;
      7'd22: sine_entry = 9'd263;
      7'd23: sine_entry = 9'd273;
      7'd24: sine_entry = 9'd284;
      7'd25: sine_entry = 9'd294;
      7'd26: sine_entry = 9'd304;
      7'd27: sine_entry = 9'd314;
      7'd28: sine_entry = 9'd324;
      7'd29: sine_entry = 9'd334;
      7'd30: sine_entry = 9'd343;
      7'd31: sine_entry = 9'd352;
      7'd32: sine_entry = 9'd361;
      7'd33: sine_entry = 9'd370;
      7'd34: sine_entry = 9'd379;
      7'd35: sine_entry = 9'd387;
      7'd36: sine_entry = 9'd395;
      7'd37: sine_entry = 9'd403;
      7'd38: sine_entry = 9'd410;
      7'd39: sine_entry = 9'd418;
      7'd40: sine_entry = 9'd425;
      7'd41: sine_entry = 9'd432;
      7'd42: sine_entry = 9'd438;
      7'd43: sine_entry = 9'd445;
      7'd44: sine_entry = 9'd451;
      7'd45: sine_entry = 9'd456;
      7'd46: sine_entry = 9'd462;
      7'd47: sine_entry = 9'd467;
      7'd48: sine_entry = 9'd472;
      7'd49: sine_entry = 9'd477;
      7'd50: sine_entry = 9'd481;
      7'd51: sine_entry = 9'd485;
      7'd52: sine_entry = 9'd489;
      7'd53: sine_entry = 9'd492;
      7'd54: sine_entry = 9'd496;
      7'd55: sine_entry = 9'd499;
      7'd56: sine_entry = 9'd501;
      7'd57: sine_entry = 9'd503;
      7'd58: sine_entry = 9'd505;
      7'd59: sine_entry = 9'd507;
      7'd60: sine_entry = 9'd509;
      7'd61: sine_entry = 9'd510;
      7'd62: sine_entry = 9'd510;
      7'd63: sine_entry = 9'd511;
      default: sine_entry = 9'd511;
    endcase
  endfunction

  // ROTATION TERMS

  logic [1:0]         quadrant;
  logic [5:0]         residue;
  logic [8:0]         sine_near;
  logic [8:0]         sine_far;
  logic signed [9:0]  cosine_next;
  logic signed [9:0]  sine_next;
  logic signed [9:0]  cosine;
  logic signed [9:0]  sine;
  logic signed [12:0] rotate_i;
  logic signed [12:0] rotate_q;

  assign quadrant  = phase[11:10];
  assign residue   = phase[9:4];
  assign sine_near = sine_entry({1'b0, residue});
  assign sine_far  = sine_entry(7'd64 - {1'b0, residue});

  always_comb begin
    case (quadrant)
      2'd0: begin
        cosine_next = $signed({1'b0, sine_far});
        sine_next   = $signed({1'b0, sine_near});
      end
      2'd1: begin
        cosine_next = -$signed({1'b0, sine_near});
        sine_next   = $signed({1'b0, sine_far});
      end
      2'd2: begin
        cosine_next = -$signed({1'b0, sine_far});
        sine_next   = -$signed({1'b0, sine_near});
      end
      default: begin
        cosine_next = $signed({1'b0, sine_near});
        sine_next   = -$signed({1'b0, sine_far});
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    cosine   <= cosine_next;
    sine     <= sine_next;
    rotate_i <= sym_i_out;
    rotate_q <= sym_q_out;
  end

  // COMPLEX MULTIPLY

  logic signed [22:0] product_ic;
  logic signed [22:0] product_qs;
  logic signed [22:0] product_qc;
  logic signed [22:0] product_is;
  logic signed [22:0] rotated_i_full;
  logic signed [22:0] rotated_q_full;
  logic signed [13:0] term_i;
  logic signed [13:0] term_q;

  always_ff @(posedge gated_clk) begin
    product_ic <= rotate_i * cosine;
    product_qs <= rotate_q * sine;
    product_qc <= rotate_q * cosine;
    product_is <= rotate_i * sine;
  end

  assign rotated_i_full = product_ic + product_qs;
  assign rotated_q_full = product_qc - product_is;

  always_ff @(posedge gated_clk) begin
    term_i <= 14'(rotated_i_full >>> 9);
    term_q <= 14'(rotated_q_full >>> 9);
  end

  // ACCUMULATE

  logic signed [17:0] accumulator_i;
  logic signed [17:0] accumulator_q;
  logic signed [17:0] base_i;
  logic signed [17:0] base_q;
  logic signed [17:0] total_i;
  logic signed [17:0] total_q;

  assign base_i  = term_first ? 18'sd0 : accumulator_i;
  assign base_q  = term_first ? 18'sd0 : accumulator_q;
  assign total_i = base_i + 18'(term_i);
  assign total_q = base_q + 18'(term_q);

  always_ff @(posedge gated_clk) begin
    if (term_valid) begin
      accumulator_i <= total_i;
      accumulator_q <= total_q;
    end
  end

  // PASS TAG

  logic [2:0] pass_group;
  logic [3:0] pass_delay;
  logic       pass_set;
  logic [5:0] pass_bin;

  always_ff @(posedge gated_clk) begin
    if (sym_last_out) begin
      pass_group <= sym_group_out;
      pass_delay <= sym_delay_out;
      pass_set   <= sym_set_out;
    end
  end

  assign pass_bin = 6'(int'(pass_group) * LANES + INDEX);

  // SUM CHAIN

  // The stage holds this lane's sum until the last lane has loaded its own, then shifts east every cycle,
  // so the energy unit sees one sum per cycle, highest lane first.
  localparam int HOLD_CYCLES = LANES - 1 - INDEX;

  logic       sum_load;
  logic [2:0] hold_count;

  assign sum_load = term_valid & term_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid_out <= 1'b0;
      hold_count    <= 3'd0;
    end else if (sum_load) begin
      sum_valid_out <= !pass_bin[5];
      hold_count    <= 3'(HOLD_CYCLES);
    end else if (hold_count != 3'd0) begin
      hold_count <= hold_count - 3'd1;
    end else begin
      sum_valid_out <= sum_valid_in;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (sum_load) begin
      sum_i_out     <= total_i;
      sum_q_out     <= total_q;
      sum_bin_out   <= pass_bin[4:0];
      sum_delay_out <= pass_delay;
      sum_set_out   <= pass_set;
    end else if (hold_count == 3'd0) begin
      sum_i_out     <= sum_i_in;
      sum_q_out     <= sum_q_in;
      sum_bin_out   <= sum_bin_in;
      sum_delay_out <= sum_delay_in;
      sum_set_out   <= sum_set_in;
    end
  end

endmodule
