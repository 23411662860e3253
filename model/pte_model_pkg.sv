// Bit-exact reference model and stimulus generator of the pilot-aided timing estimator.
package pte_model_pkg;

  // SIZES
  localparam int WINDOWS = 12;
  localparam int WINDOW_SAMPLES = 80;
  localparam int PILOTS = 36;
  localparam int DELAYS = 16;
  localparam int BINS = 32;
  localparam int BLOCK_PERIOD = 1476;                 // pilot symbols plus data symbols
  localparam int DATA_SYMBOLS = 1440;
  localparam longint ENERGY_MAX = 64'h0000_0000_FFFF_FFFF;
  localparam int FIRST = -6;                          // symbols generated around a pilot block
  localparam int LAST = PILOTS + 5;

  // REGISTER DEFAULTS
  localparam logic [17:0] SEED_DEFAULT = 18'h35B09;
  localparam logic [17:0] Y_START = 18'h247B8;        // y state at scrambling index 1440
  localparam logic [7:0] STEP_DEFAULT = 8'd57;
  localparam logic [3:0] SHIFT_DEFAULT = 4'd4;

  // INTERPOLATOR AND SINE TABLES
  localparam int COEFF [4][4] = '{
    '{0, 128, 0, 0},
    '{-7, 105, 35, -5},
    '{-8, 72, 72, -8},
    '{-5, 35, 105, -7}
  };

  localparam int SINE [65] = '{
    0, 13, 25, 38, 50, 63, 75, 87, 100, 112, 124, 136, 148, 160, 172, 184, 196, 207, 218, 230, 241, 252,
    263, 273, 284, 294, 304, 314, 324, 334, 343, 352, 361, 370, 379, 387, 395, 403, 410, 418, 425, 432,
    438, 445, 451, 456, 462, 467, 472, 477, 481, 485, 489, 492, 496, 499, 501, 503, 505, 507, 509, 510,
    510, 511, 511
  };

  // REVISION
  // Revision A0 unless a bench sets the bits of the respin changes that its design carries.
  bit change_a = 1'b0;                                // erased pilot windows make no energy write
  bit change_b = 1'b0;                                // a saturated accumulate sets STATUS[2]

  // Loop bounds are read from variables so that the simulator keeps the model's nested loops rolled
  int symbol_count = PILOTS;
  int delay_count = DELAYS;
  int window_count = WINDOWS;
  int bin_count = BINS;
  int sample_count = WINDOW_SAMPLES;
  int tap_count = 4;

  typedef struct packed {
    logic        enable;
    logic [3:0]  shift;
    logic [7:0]  step;
    logic [17:0] seed;
  } config_t;

  typedef int window_t [WINDOW_SAMPLES];
  typedef int frame_t [WINDOWS][WINDOW_SAMPLES];
  typedef longint energy_map_t [DELAYS][BINS];
  typedef logic [2*PILOTS-1:0] scramble_t;            // R of pilot k in bits [2k+1:2k]

  typedef struct {
    logic [31:0] word;
    bit          found;                               // a write raised the maximum above zero
    int          peak_delay;                          // delay index 0..15
    int          peak_bin;
    longint      peak_energy;
    bit          overflow;                            // an accumulate carried out of 32 bits (change B)
    int          overflow_window;                     // window of the first such accumulate, -1 if none
  } result_t;

  function automatic config_t default_config();
    config_t cfg;
    cfg.enable = 1'b0;
    cfg.shift = SHIFT_DEFAULT;
    cfg.step = STEP_DEFAULT;
    cfg.seed = SEED_DEFAULT;
    return cfg;
  endfunction

  // SCRAMBLING SEQUENCE
  function automatic logic [17:0] x_step(input logic [17:0] x);
    return {x[7] ^ x[0], x[17:1]};
  endfunction

  function automatic logic [17:0] y_step(input logic [17:0] y);
    return {y[10] ^ y[7] ^ y[5] ^ y[0], y[17:1]};
  endfunction

  function automatic logic [1:0] scramble_value(input logic [17:0] x, input logic [17:0] y);
    logic zi;
    logic zq;
    zi = x[0] ^ y[0];
    zq = x[4] ^ x[6] ^ x[15] ^ y[5] ^ y[6] ^ y[8] ^ y[9] ^ y[10] ^ y[11] ^ y[12] ^ y[13] ^ y[14] ^ y[15];
    return {zq, zi};
  endfunction

  function automatic scramble_t scramble_block(input logic [17:0] seed, input int block);
    logic [17:0] x;
    logic [17:0] y;
    scramble_t values;
    x = seed;
    y = Y_START;
    for (int step = 0; step < BLOCK_PERIOD * block; step++) begin
      x = x_step(x);
      y = y_step(y);
    end
    for (int k = 0; k < symbol_count; k++) begin
      values[2*k +: 2] = scramble_value(x, y);
      x = x_step(x);
      y = y_step(y);
    end
    return values;
  endfunction

  // x state at the first pilot symbol of a frame, as software writes it to SEED0..SEED2
  function automatic logic [17:0] gold_seed(input int index);
    logic [17:0] x;
    x = 18'd1;
    for (int step = 0; step < index + DATA_SYMBOLS; step++)
      x = x_step(x);
    return x;
  endfunction

  function automatic logic [17:0] y_initial_check();
    logic [17:0] y;
    y = '1;
    for (int step = 0; step < DATA_SYMBOLS; step++)
      y = y_step(y);
    return y;
  endfunction

  // INTERPOLATED AND DESCRAMBLED SYMBOL
  function automatic void pilot_symbol(input window_t wi, input window_t wq, input int k, input int di,
                                       input logic [1:0] r, output int si, output int sq);
    int d;
    int m;
    int mu;
    int acc_i;
    int acc_q;
    int ii;
    int qq;
    d = di - 8;
    m = 4 + 2 * k + (d >>> 2);
    mu = d & 3;
    acc_i = 0;
    acc_q = 0;
    for (int t = 0; t < tap_count; t++) begin
      acc_i += COEFF[mu][t] * wi[m - 1 + t];
      acc_q += COEFF[mu][t] * wq[m - 1 + t];
    end
    ii = acc_i >>> 7;
    qq = acc_q >>> 7;
    case (r)
      2'd0: begin si = ii; sq = qq; end
      2'd1: begin si = qq; sq = -ii; end
      2'd2: begin si = -ii; sq = -qq; end
      default: begin si = -qq; sq = ii; end
    endcase
  endfunction

  // LANE ROTATION
  function automatic int bin_step(input int b, input int step);
    return ((b - 16) * step) & 4095;
  endfunction

  function automatic void rotate(input int si, input int sq, input int theta, output int yi, output int yq);
    int n;
    int q;
    int r;
    int c;
    int s;
    n = (theta >> 4) & 255;
    q = n >> 6;
    r = n & 63;
    case (q)
      0: begin c = SINE[64 - r]; s = SINE[r]; end
      1: begin c = -SINE[r]; s = SINE[64 - r]; end
      2: begin c = -SINE[64 - r]; s = -SINE[r]; end
      default: begin c = SINE[r]; s = -SINE[64 - r]; end
    endcase
    yi = (si * c + sq * s) >>> 9;
    yq = (sq * c - si * s) >>> 9;
  endfunction

  // COHERENT SUMS
  function automatic void coherent_sum(input int sym_i [PILOTS], input int sym_q [PILOTS], input int b, input int step,
                                       output int sum_i, output int sum_q);
    int yi;
    int yq;
    int increment;
    increment = bin_step(b, step);
    sum_i = 0;
    sum_q = 0;
    for (int k = 0; k < symbol_count; k++) begin
      rotate(sym_i[k], sym_q[k], (k * increment) & 4095, yi, yq);
      sum_i += yi;
      sum_q += yq;
    end
  endfunction

  // ENERGY
  function automatic longint energy(input int sum_i, input int sum_q, input int shift);
    longint power;
    power = (longint'(sum_i) * sum_i + longint'(sum_q) * sum_q) >> shift;
    return (power > ENERGY_MAX) ? ENERGY_MAX : power;
  endfunction

  function automatic bit carries(input longint old_value, input longint value);
    return old_value + value > ENERGY_MAX;
  endfunction

  function automatic longint accumulate(input longint old_value, input longint value);
    longint total;
    total = old_value + value;
    return (total > ENERGY_MAX) ? ENERGY_MAX : total;
  endfunction

  // PEAK REFINEMENT
  function automatic bit fine_offset(input longint centre, input longint minus, input longint plus, output int fine);
    longint numerator;
    longint denominator;
    longint quotient;
    numerator = (plus >= minus) ? plus - minus : minus - plus;
    denominator = 2 * centre - minus - plus;
    fine = 0;
    if (denominator == 0)
      return 1'b0;
    quotient = (numerator * 128) / denominator;
    fine = (plus >= minus) ? int'(quotient) : -int'(quotient);
    return 1'b1;
  endfunction

  function automatic logic [31:0] peak_word(input energy_map_t energies, input bit found, input int di0, input int b0);
    int fine_delay;
    int fine_bin;
    int timing;
    int frequency;
    logic [31:0] word;
    fine_delay = 0;
    fine_bin = 0;
    if (!found || energies[di0][b0] == 0)
      return 32'd0;
    if (di0 >= 1 && di0 <= DELAYS - 2)
      if (!fine_offset(energies[di0][b0], energies[di0 - 1][b0], energies[di0 + 1][b0], fine_delay))
        return 32'd0;
    if (b0 >= 1 && b0 <= BINS - 2)
      if (!fine_offset(energies[di0][b0], energies[di0][b0 - 1], energies[di0][b0 + 1], fine_bin))
        return 32'd0;
    timing = (di0 - 8) * 256 + fine_delay;
    frequency = (b0 - 16) * 256 + fine_bin;
    word[31] = 1'b1;
    word[30:16] = timing[14:0];
    word[15:0] = frequency[15:0];
    return word;
  endfunction

  // FRAME
  // Energies accumulate in the order of the writes: window, group, delay ascending, bin descending
  // within the group. The running maximum keeps the first address to exceed it. Bit j of erased is the
  // mark of window j, which only change A reads.
  function automatic result_t frame_result(input frame_t fi, input frame_t fq, input config_t cfg, input int lanes,
                                           input logic [WINDOWS-1:0] erased = '0);
    energy_map_t energies;
    window_t wi;
    window_t wq;
    scramble_t r;
    int sym_i [DELAYS][PILOTS];
    int sym_q [DELAYS][PILOTS];
    int row_i [PILOTS];
    int row_q [PILOTS];
    int groups;
    int b;
    int sum_i;
    int sum_q;
    longint value;
    longint increment;
    longint maximum;
    result_t result;

    for (int di = 0; di < delay_count; di++)
      for (int bin = 0; bin < bin_count; bin++)
        energies[di][bin] = 0;
    maximum = 0;
    result.found = 1'b0;
    result.peak_delay = 0;
    result.peak_bin = 0;
    result.overflow = 1'b0;
    result.overflow_window = -1;
    groups = (BINS + lanes - 1) / lanes;

    for (int j = 0; j < window_count; j++) begin
      if (change_a && erased[j])
        continue;
      for (int n = 0; n < sample_count; n++) begin
        wi[n] = fi[j][n];
        wq[n] = fq[j][n];
      end
      r = scramble_block(cfg.seed, j);
      for (int di = 0; di < delay_count; di++)
        for (int k = 0; k < symbol_count; k++)
          pilot_symbol(wi, wq, k, di, r[2*k +: 2], sym_i[di][k], sym_q[di][k]);

      for (int g = 0; g < groups; g++)
        for (int di = 0; di < delay_count; di++) begin
          for (int k = 0; k < symbol_count; k++) begin
            row_i[k] = sym_i[di][k];
            row_q[k] = sym_q[di][k];
          end
          for (int lane = lanes - 1; lane >= 0; lane--) begin
            b = g * lanes + lane;
            if (b >= BINS)
              continue;
            coherent_sum(row_i, row_q, b, int'(cfg.step), sum_i, sum_q);
            increment = energy(sum_i, sum_q, int'(cfg.shift));
            if (change_b && !result.overflow && carries(energies[di][b], increment)) begin
              result.overflow = 1'b1;
              result.overflow_window = j;
            end
            value = accumulate(energies[di][b], increment);
            energies[di][b] = value;
            if (value > maximum) begin
              maximum = value;
              result.found = 1'b1;
              result.peak_delay = di;
              result.peak_bin = b;
            end
          end
        end
    end

    result.peak_energy = maximum;
    result.word = peak_word(energies, result.found, result.peak_delay, result.peak_bin);
    return result;
  endfunction

  // STIMULUS
  function automatic real uniform();
    return (real'($urandom) + 1.0) / 4294967297.0;
  endfunction

  function automatic real gaussian();
    return $sqrt(-2.0 * $ln(uniform())) * $cos(2.0 * 3.14159265358979 * uniform());
  endfunction

  // Raised cosine, roll-off 0.35, time in symbols
  function automatic real pulse(input real t);
    real pi;
    real sinc;
    real denominator;
    pi = 3.14159265358979;
    if (t > -1.0e-9 && t < 1.0e-9)
      return 1.0;
    sinc = $sin(pi * t) / (pi * t);
    denominator = 1.0 - (0.7 * t) * (0.7 * t);
    if (denominator > -1.0e-6 && denominator < 1.0e-6)
      return (pi / 4.0) * sinc;
    return sinc * $cos(0.35 * pi * t) / denominator;
  endfunction

  function automatic int quantize(input real value);
    int q;
    q = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
    if (q > 2047)
      q = 2047;
    if (q < -2048)
      q = -2048;
    return q;
  endfunction

  // Twelve windows of a scrambled pilot signal. Sample n of a window lies at (n - 4) / 2 symbols from the
  // nominal first pilot, the pilots sit delay symbols late, frequency is in turns per symbol and amplitude
  // is the pilot magnitude in quantization steps. Data symbols surround every pilot block.
  function automatic void make_frame(input logic [17:0] seed, input real delay, input real frequency,
                                     input real amplitude, input real noise, output frame_t fi, output frame_t fq);
    real pi;
    real a_i [LAST - FIRST + 1];
    real a_q [LAST - FIRST + 1];
    real phase0;
    real t;
    real p;
    real v_i;
    real v_q;
    real phase;
    real level;
    scramble_t r;
    logic [1:0] rk;

    pi = 3.14159265358979;
    level = amplitude / $sqrt(2.0);
    phase0 = 2.0 * pi * uniform();
    for (int j = 0; j < window_count; j++) begin
      r = scramble_block(seed, j);
      for (int s = FIRST; s <= LAST; s++) begin
        if (s >= 0 && s < PILOTS) begin
          rk = r[2*s +: 2];
          case (rk)
            2'd0: begin a_i[s - FIRST] = level; a_q[s - FIRST] = level; end
            2'd1: begin a_i[s - FIRST] = -level; a_q[s - FIRST] = level; end
            2'd2: begin a_i[s - FIRST] = -level; a_q[s - FIRST] = -level; end
            default: begin a_i[s - FIRST] = level; a_q[s - FIRST] = -level; end
          endcase
        end else begin
          a_i[s - FIRST] = ($urandom_range(1) == 1) ? level : -level;
          a_q[s - FIRST] = ($urandom_range(1) == 1) ? level : -level;
        end
      end

      for (int n = 0; n < sample_count; n++) begin
        t = (n - 4) / 2.0;
        v_i = 0.0;
        v_q = 0.0;
        for (int s = FIRST; s <= LAST; s++) begin
          if (t - s - delay > 5.0 || t - s - delay < -5.0)
            continue;
          p = pulse(t - s - delay);
          v_i += a_i[s - FIRST] * p;
          v_q += a_q[s - FIRST] * p;
        end
        phase = phase0 + 2.0 * pi * frequency * (t + real'(BLOCK_PERIOD * j));
        fi[j][n] = quantize(v_i * $cos(phase) - v_q * $sin(phase) + noise * gaussian());
        fq[j][n] = quantize(v_i * $sin(phase) + v_q * $cos(phase) + noise * gaussian());
      end
    end
  endfunction

endpackage
