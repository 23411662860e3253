// Peak search: refines the maximum by parabolic interpolation on both axes, then clears the energy set.
module pte_peak (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        peak_start,
  input  logic        peak_set,
  input  logic        clear_start,
  input  logic        clear_set,
  output logic        peak_busy,

  input  logic [31:0] max_value,
  input  logic [3:0]  max_delay,
  input  logic [4:0]  max_bin,

  output logic        peak_read,
  output logic [1:0]  peak_read_bank,
  output logic [7:0]  peak_read_address,
  output logic        clear_write,
  output logic [7:0]  clear_address,
  input  logic [31:0] peak_data,
  input  logic        peak_data_valid,

  output logic        word_valid,
  output logic [31:0] word_data
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    SETUP,
    DIVIDE,
    EMIT,
    CLEAR,
    DRAIN
  } state_t;

  // CLOCK GATE

  logic gated_clk;
  logic peak_active;

  assign peak_active = peak_busy | peak_start | clear_start;

  pte_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (peak_active),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // SEQUENCE

  state_t     state;
  logic       search_set;
  logic       clear_both;
  logic       estimate;
  logic       axis;
  logic [2:0] read_count;
  logic [2:0] return_count;
  logic [2:0] step_count;
  logic       clear_done;
  logic       denominator_bad;

  assign clear_done = (&clear_address[6:0]) && (!clear_both || clear_address[7]);

  // Both sets are cleared straight out of reset, so the reset values start that clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= CLEAR;
      peak_busy     <= 1'b1;
      search_set    <= 1'b0;
      clear_both    <= 1'b1;
      clear_write   <= 1'b1;
      clear_address <= 8'd0;
      estimate      <= 1'b0;
      axis          <= 1'b0;
      read_count    <= 3'd0;
      return_count  <= 3'd0;
      step_count    <= 3'd0;
      peak_read     <= 1'b0;
      word_valid    <= 1'b0;
    end else begin
      word_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (peak_start) begin
            state        <= (max_value == 32'd0) ? EMIT : READ;
            peak_busy    <= 1'b1;
            search_set   <= peak_set;
            estimate     <= max_value != 32'd0;
            axis         <= 1'b0;
            read_count   <= 3'd0;
            return_count <= 3'd0;
          end else if (clear_start) begin
            state         <= CLEAR;
            peak_busy     <= 1'b1;
            search_set    <= clear_set;
            clear_both    <= 1'b0;
            clear_write   <= 1'b1;
            clear_address <= {clear_set, 7'd0};
          end
        end

        READ: begin
          peak_read <= read_count != 3'd5;
          if (read_count != 3'd5) begin
            read_count <= read_count + 3'd1;
          end
          if (peak_data_valid) begin
            return_count <= return_count + 3'd1;
            if (return_count == 3'd4) begin
              state <= SETUP;
            end
          end
        end

        SETUP: begin
          step_count <= 3'd0;
          if (denominator_bad) begin
            estimate <= 1'b0;
          end
          state <= DIVIDE;
        end

        DIVIDE: begin
          step_count <= step_count + 3'd1;
          if (step_count == 3'd7) begin
            axis  <= 1'b1;
            state <= axis ? EMIT : SETUP;
          end
        end

        EMIT: begin
          word_valid    <= 1'b1;
          state         <= CLEAR;
          clear_both    <= 1'b0;
          clear_write   <= 1'b1;
          clear_address <= {search_set, 7'd0};
        end

        CLEAR: begin
          if (clear_done) begin
            clear_write <= 1'b0;
            state       <= DRAIN;
          end else begin
            clear_address <= clear_address + 8'd1;
          end
        end

        default: begin
          state     <= IDLE;
          peak_busy <= 1'b0;
        end
      endcase
    end
  end

  // PEAK LATCH

  logic [3:0] centre_delay;
  logic [4:0] centre_bin;

  always_ff @(posedge gated_clk) begin
    if (state == IDLE) begin
      centre_delay <= max_delay;
      centre_bin   <= max_bin;
    end
  end

  // NEIGHBOUR READS

  // Reads in order: centre, delay minus, delay plus, bin minus, bin plus. Neighbours beyond an edge are read
  // from a wrapped address and then ignored.
  logic [3:0] read_delay;
  logic [4:0] read_bin;

  always_comb begin
    read_delay = centre_delay;
    read_bin   = centre_bin;
    case (read_count)
      3'd1: read_delay = centre_delay - 4'd1;
      3'd2: read_delay = centre_delay + 4'd1;
      3'd3: read_bin   = centre_bin - 5'd1;
      3'd4: read_bin   = centre_bin + 5'd1;
      default: ;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    peak_read_bank    <= read_bin[1:0];
    peak_read_address <= {search_set, read_delay, read_bin[4:2]};
  end

  logic [31:0] centre_energy;
  logic [31:0] delay_minus;
  logic [31:0] delay_plus;
  logic [31:0] bin_minus;
  logic [31:0] bin_plus;

  always_ff @(posedge gated_clk) begin
    if (state == READ && peak_data_valid) begin
      case (return_count)
        3'd0: centre_energy <= peak_data;
        3'd1: delay_minus   <= peak_data;
        3'd2: delay_plus    <= peak_data;
        3'd3: bin_minus     <= peak_data;
        default: bin_plus   <= peak_data;
      endcase
    end
  end

  // AXIS TERMS

  logic               axis_inside;
  logic [31:0]        minus_energy;
  logic [31:0]        plus_energy;
  logic signed [32:0] difference;
  logic [31:0]        numerator;
  logic signed [34:0] denominator;

  assign axis_inside  = axis ? (centre_bin != 5'd0 && centre_bin != 5'd31)
                             : (centre_delay != 4'd0 && centre_delay != 4'd15);
  assign minus_energy = axis ? bin_minus : delay_minus;
  assign plus_energy  = axis ? bin_plus : delay_plus;
  assign difference   = $signed({1'b0, plus_energy}) - $signed({1'b0, minus_energy});
  assign numerator    = difference[32] ? 32'(-difference) : difference[31:0];
  assign denominator  = $signed({2'b00, centre_energy, 1'b0})
                      - $signed({3'b000, minus_energy})
                      - $signed({3'b000, plus_energy});

  // A denominator that is not positive gives no estimate. Zero happens on a flat peak; a negative value can only
  // come from a centre below its neighbours and is treated the same way.
  assign denominator_bad = axis_inside && (denominator[34] || denominator == 35'sd0);

  // DIVIDER

  // Restoring division of numerator * 128 by the denominator, one quotient bit per cycle, most significant first.
  // The numerator never exceeds the denominator, so eight bits hold the quotient and the partial remainder
  // stays below twice the divisor, which lets the trial subtraction run on 34 bits.
  logic [33:0] partial;
  logic [32:0] divisor;
  logic [7:0]  quotient;
  logic        negative;
  logic        axis_used;
  logic [33:0] trial;
  logic        quotient_bit;
  logic [32:0] rest;

  assign trial        = partial - {1'b0, divisor};
  assign quotient_bit = !trial[33];
  assign rest         = quotient_bit ? trial[32:0] : partial[32:0];

  always_ff @(posedge gated_clk) begin
    if (state == SETUP) begin
      partial   <= {2'b00, numerator};
      divisor   <= denominator[32:0];
      negative  <= difference[32];
      axis_used <= axis_inside;
    end else if (state == DIVIDE) begin
      partial  <= {rest, 1'b0};
      quotient <= {quotient[6:0], quotient_bit};
    end
  end

  logic signed [8:0] fine;
  logic signed [8:0] fine_delay;

  always_comb begin
    if (!axis_used) begin
      fine = 9'sd0;
    end else if (negative) begin
      fine = -$signed({1'b0, quotient});
    end else begin
      fine = $signed({1'b0, quotient});
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == SETUP && axis) begin
      fine_delay <= fine;
    end
  end

  // CORRECTION WORD

  logic [3:0]  delay_offset;
  logic [4:0]  bin_offset;
  logic [14:0] timing;
  logic [15:0] frequency;

  assign delay_offset = {~centre_delay[3], centre_delay[2:0]};
  assign bin_offset   = {~centre_bin[4], centre_bin[3:0]};
  assign timing       = {{3{delay_offset[3]}}, delay_offset, 8'd0} + {{6{fine_delay[8]}}, fine_delay};
  assign frequency    = {{3{bin_offset[4]}}, bin_offset, 8'd0} + {{7{fine[8]}}, fine};

  always_ff @(posedge gated_clk) begin
    if (state == EMIT) begin
      word_data <= estimate ? {1'b1, timing, frequency} : 32'd0;
    end
  end

endmodule
