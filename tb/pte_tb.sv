module pte_tb;
  import pte_model_pkg::*;

  localparam int LANES = 8;
  localparam int NORMAL_SPACING = 5904;               // 1476 symbols at two samples a symbol, one sample every 2 cycles
  localparam int CLOSE_SPACING = 2500;
  localparam int WINDOW_CYCLES = 2 * WINDOW_SAMPLES;
  localparam real SETTLE_NS = 2000.0;                 // a committed set has reached the core
  localparam real EARLY_NS = 20.0;                    // a set sent this recently cannot have reached the core
  localparam real TAKEN_NS = 200.0;                   // a COMMIT sent with no transfer running has reached the core
  localparam int BLOCK_CYCLES = 36 * 16 * ((32 + LANES - 1) / LANES);
  localparam int RING_FREE_CYCLES = 2500;             // both buffers are free this long after ring_rst_n falls
  localparam int DRAIN_CYCLES = 6000;

  // CLOCKS AND RESETS
  real period_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 11.36;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ring_clk runs from its own oscillator, so its phase drifts against clk
  initial begin
    #7.3;
    forever #20.0 ring_clk = ~ring_clk;
  end

  // DESIGN
  logic [31:0] s_axis_tdata = '0;
  logic [3:0] s_axis_tuser = '0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [31:0] corr_data;
  wire corr_valid;
  logic corr_ready = 1'b1;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  pte dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .corr_data(corr_data),
    .corr_valid(corr_valid),
    .corr_ready(corr_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ERRORS
  int errors = 0;
  string test_name;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("%0d mismatches", errors);
    end
    $finish;
  endtask

  // WATCHDOG
  real watchdog_ns = 8.0e6;

  initial begin
    #1;
    while ($realtime < watchdog_ns)
      #10000.0;
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // EXPECTED CONFIGURATION
  // The bench follows the register file from the ring traffic and the set that the core holds from the
  // commits and resets. A frame start that meets a set still in flight would have two outcomes, so the
  // schedule keeps frame starts clear of that and any that is not counts as a bench error. A run that sets
  // either_set scores such a frame against the words of both sets instead.
  logic [7:0] work [16];
  config_t held;
  config_t core_set;
  config_t next_set;
  bit next_pending = 1'b0;
  bit next_prompt = 1'b0;                             // sent by a COMMIT with no transfer running
  real next_time = 0.0;
  bit ring_forced = 1'b0;
  int commits = 0;
  int register_writes = 0;
  int status_expect = -1;                             // -1: only the zero bits of STATUS are checked
  bit either_set = 1'b0;                              // a frame start that meets a set in flight may take either
  config_t other_set;                                 // the set in flight at the last frame start
  bit other_set_valid = 1'b0;

  function automatic config_t config_of(input logic [7:0] registers [16]);
    config_t cfg;
    cfg.enable = registers[0][0];
    cfg.shift = registers[1][3:0];
    cfg.step = registers[2];
    cfg.seed = {registers[5][1:0], registers[4], registers[3]};
    return cfg;
  endfunction

  function automatic void reset_registers();
    config_t cfg;
    cfg = default_config();
    for (int r = 0; r < 16; r++)
      work[r] = 8'h00;
    work[1] = {4'h0, cfg.shift};
    work[2] = cfg.step;
    work[3] = cfg.seed[7:0];
    work[4] = cfg.seed[15:8];
    work[5] = {6'h00, cfg.seed[17:16]};
    held = cfg;
  endfunction

  function automatic void send_set(input config_t cfg, input bit commit = 1'b0);
    // A set sent this long ago has reached the core, although no frame start has taken it yet
    if (next_pending && $realtime - next_time >= SETTLE_NS)
      core_set = next_set;
    next_prompt = commit && (!next_pending || $realtime - next_time >= SETTLE_NS);
    next_set = cfg;
    next_pending = 1'b1;
    next_time = $realtime;
  endfunction

  // RING RESET IN THE CORE
  // The ring side is reset when ring_rst_n falls and the core from the third clk edge after it. A set that the
  // core took before the fall stays, and a frame start on the first two edges uses it.
  bit ring_reset_pending = 1'b0;
  int ring_reset_edge = 0;
  longint ring_fall_cycle = 0;
  bit set_in_doubt = 1'b0;                            // the core may take a set on the first two edges

  function automatic void ring_reset_meets_set();
    real age;
    set_in_doubt = 1'b0;
    if (next_pending) begin
      age = $realtime - next_time;
      if (age >= SETTLE_NS || (next_prompt && age >= TAKEN_NS))
        core_set = next_set;
      else if (age > EARLY_NS)
        set_in_doubt = 1'b1;
      next_pending = 1'b0;
    end
  endfunction

  function automatic config_t set_at_frame_start();
    config_t cfg;
    real age;
    other_set_valid = 1'b0;
    if (ring_reset_pending && set_in_doubt && (next_set.enable || core_set.enable))
      fail("bench schedule: frame start on the first edges of a ring reset that meets a set transfer");
    if (next_pending) begin
      age = $realtime - next_time;
      if (age >= SETTLE_NS || (next_prompt && age >= TAKEN_NS)) begin
        core_set = next_set;
        next_pending = 1'b0;
      end else if (age > EARLY_NS && (next_set.enable || core_set.enable) && next_set != core_set) begin
        // Both sets must be enabled, since a frame start that opens no frame gives no word to score
        if (either_set && next_set.enable && core_set.enable && !ring_forced) begin
          other_set = next_set;
          other_set_valid = 1'b1;
        end else begin
          fail($sformatf("bench schedule: frame start %0.1f ns after a register set was sent", age));
        end
      end
    end
    cfg = core_set;
    if (ring_forced)
      cfg.enable = 1'b0;
    return cfg;
  endfunction

  // FRAME DATA
  // The model runs from one place in a class, so the simulator does not copy it into every caller
  class frame_data;
    frame_t i;
    frame_t q;

    function void tone(input logic [17:0] seed, input real delay, input real frequency, input real amplitude,
                       input real noise);
      make_frame(seed, delay, frequency, amplitude, noise, i, q);
    endfunction

    function void clear();
      for (int j = 0; j < window_count; j++)
        for (int n = 0; n < sample_count; n++) begin
          i[j][n] = 0;
          q[j][n] = 0;
        end
    endfunction

    function result_t evaluate(input config_t cfg);
      return frame_result(i, q, cfg, LANES);
    endfunction
  endclass

  frame_data stim = new();
  frame_data capture = new();

  // FRAME TRACKER
  typedef struct {
    logic [31:0] word;
    logic [31:0] other;                               // also accepted, from the set in flight at the frame start
    int          frame;
    longint      last_cycle;
    int          peak_delay;
    int          peak_bin;
  } expected_t;

  expected_t expected [$];
  longint cycle = 0;
  bit frame_open = 1'b0;
  config_t frame_cfg;
  int stored = 0;
  bit in_window = 1'b0;
  int position = 0;
  longint window_end [WINDOWS];
  int frame_starts = 0;
  int frames_completed = 0;
  int frames_abandoned = 0;
  int frames_refused = 0;
  int words_checked = 0;
  bit quiet = 1'b0;
  bit other_buffer_live = 1'b0;                      // the next frame start finds both buffers taken

  function automatic void complete_frame();
    result_t result;
    expected_t entry;
    result = capture.evaluate(frame_cfg);
    entry.word = result.word;
    entry.frame = frame_starts;
    entry.other = result.word;
    if (other_set_valid) begin
      entry.other = capture.evaluate(other_set).word;
      $display("frame %0d started with a set in flight: expect %08h, or %08h from seed %05h step %0d shift %0d",
               frame_starts, result.word, entry.other, other_set.seed, other_set.step, other_set.shift);
    end
    entry.last_cycle = cycle;
    entry.peak_delay = result.peak_delay;
    entry.peak_bin = result.peak_bin;
    expected.push_back(entry);
    frames_completed++;
    if (!quiet)
      $display("frame %0d stored at cycle %0d: expect %08h (delay index %0d, bin %0d, seed %05h step %0d shift %0d)",
               frame_starts, cycle, result.word, result.peak_delay, result.peak_bin, frame_cfg.seed, frame_cfg.step,
               frame_cfg.shift);
  endfunction

  function automatic void store_sample(input int si, input int sq);
    capture.i[stored][position] = si;
    capture.q[stored][position] = sq;
    position++;
    if (position == WINDOW_SAMPLES) begin
      in_window = 1'b0;
      window_end[stored] = cycle;
      stored++;
      if (stored == WINDOWS)
        complete_frame();
    end
  endfunction

  function automatic void take_sample(input logic [31:0] data, input logic [3:0] user);
    int si;
    int sq;
    si = int'(signed'(data[11:0]));
    sq = int'(signed'(data[27:16]));

    if (user[0] && user[1]) begin
      if (frame_open && stored < WINDOWS)
        frames_abandoned++;
      frame_starts++;
      frame_cfg = set_at_frame_start();
      if (other_buffer_live)
        frame_cfg.enable = 1'b0;
      other_buffer_live = 1'b0;
      frame_open = frame_cfg.enable;
      stored = 0;
      in_window = frame_cfg.enable;
      position = 0;
      if (frame_open)
        store_sample(si, sq);
      else
        frames_refused++;
    end else if (user[0]) begin
      in_window = frame_open && stored < WINDOWS;
      position = 0;
      if (in_window)
        store_sample(si, sq);
    end else if (in_window) begin
      store_sample(si, sq);
    end
  endfunction

  always @(negedge rst_n) begin
    frame_open = 1'b0;
    in_window = 1'b0;
    core_set.enable = 1'b0;
    next_pending = 1'b0;
    if (expected.size() != 0)
      $display("core reset drops %0d expected words", expected.size());
    expected.delete();
  end

  always @(posedge rst_n)
    send_set(held);

  function automatic void ring_reset_in_core();
    if (frame_open && stored == WINDOWS && expected.size() != 0)
      fail("bench schedule: ring reset while a completed frame is still being processed");
    if (frame_open && stored < WINDOWS)
      frames_abandoned++;
    frame_open = 1'b0;
    in_window = 1'b0;
    ring_forced = 1'b1;
    core_set.enable = 1'b0;
    next_pending = 1'b0;
    set_in_doubt = 1'b0;
  endfunction

  always @(negedge ring_rst_n) begin
    ring_reset_meets_set();
    ring_reset_pending = 1'b1;
    ring_reset_edge = 0;
    ring_fall_cycle = cycle;
    reset_registers();
  end

  always @(posedge ring_rst_n) begin
    if (ring_reset_pending)
      fail("bench schedule: ring reset ended before the core took it");
    ring_forced = 1'b0;
    send_set(held);
  end

  always @(posedge clk) begin
    cycle++;
    if (ring_reset_pending) begin
      ring_reset_edge++;
      if (ring_reset_edge == 3) begin
        ring_reset_pending = 1'b0;
        ring_reset_in_core();
      end
    end
    if (rst_n && s_axis_tvalid && s_axis_tready === 1'b1)
      take_sample(s_axis_tdata, s_axis_tuser);
  end

  // SCOREBOARD
  bit stalled = 1'b0;
  logic [31:0] stalled_word;
  bit valid_before = 1'b0;
  longint word_since = 0;
  longint last_latency = -1;
  bit checks_on = 1'b0;
  logic [31:0] presented = '0;                        // last word presented, zero after a core reset

  // A core reset shorter than a clock period may fall between two edges
  always @(negedge rst_n) begin
    presented = '0;
    stalled = 1'b0;
    valid_before = 1'b0;
  end

  always @(posedge clk) begin
    expected_t entry;
    if (!rst_n) begin
      if (checks_on && (corr_valid !== 1'b0 || s_axis_tready !== 1'b0 || corr_data !== 32'd0))
        fail($sformatf("core reset: corr_valid %b s_axis_tready %b corr_data %h", corr_valid, s_axis_tready,
                       corr_data));
      stalled = 1'b0;
      valid_before = 1'b0;
      presented = '0;
    end else if (checks_on) begin
      if ($isunknown(corr_valid) || $isunknown(s_axis_tready) || $isunknown(corr_data))
        fail($sformatf("unknown output: corr_valid %b s_axis_tready %b corr_data %h", corr_valid, s_axis_tready, corr_data));

      // corr_data holds the last word presented in every cycle without a valid word
      if (corr_valid === 1'b1)
        presented = corr_data;
      else if (corr_data !== presented)
        fail($sformatf("corr_data %08h while corr_valid is low, last word presented %08h", corr_data, presented));
      if (stalled && (corr_valid !== 1'b1 || corr_data !== stalled_word))
        fail($sformatf("word changed while corr_ready was low: held %08h, now valid %b data %08h", stalled_word,
                       corr_valid, corr_data));
      if (corr_valid && !valid_before)
        word_since = cycle;

      // A frame start that met a set in flight may have taken either set, never a mix of the two
      if (corr_valid === 1'b1 && expected.size() != 0 && expected[0].other !== expected[0].word) begin
        if (corr_data === expected[0].other) begin
          $display("frame %0d took the set in flight", expected[0].frame);
          expected[0].word = expected[0].other;
        end else if (corr_ready) begin
          $display("frame %0d: the set in flight would give %08h", expected[0].frame, expected[0].other);
        end
      end

      if (corr_valid === 1'b1 && corr_ready) begin
        if (expected.size() == 0) begin
          fail($sformatf("unexpected correction word %08h", corr_data));
        end else begin
          entry = expected.pop_front();
          last_latency = word_since - entry.last_cycle;
          words_checked++;
          if (corr_data !== entry.word)
            fail($sformatf("frame %0d: correction word %08h, model %08h (delay index %0d, bin %0d)", entry.frame,
                           corr_data, entry.word, entry.peak_delay, entry.peak_bin));
          else if (!quiet)
            $display("frame %0d word %08h matches, latency %0d cycles", entry.frame, corr_data, last_latency);
        end
        word_since = cycle + 1;
      end
      stalled = corr_valid && !corr_ready;
      stalled_word = corr_data;
      valid_before = corr_valid && !corr_ready;
    end
  end

  // Responses are random unless a test holds corr_ready itself
  int ready_mode = 0;                                 // 0 high, 1 random, 2 held by the test

  always @(negedge clk)
    if (ready_mode == 0)
      corr_ready = 1'b1;
    else if (ready_mode == 1)
      corr_ready = ($urandom_range(3) != 0);

  // RING MONITOR
  // Every byte leaves one ring cycle after it enters. The expected output is built from the input of the
  // previous cycle, and reads of this node take their data byte from the register model.
  bit ring_expect_valid = 1'b0;
  logic [7:0] ring_expect_data = '0;
  logic [7:0] ring_expect_mask = 8'hFF;
  int ring_byte = 0;
  logic [7:0] ring_header = '0;
  int ring_hold = 0;
  logic [7:0] ring_log [$];
  logic [7:0] last_read = '0;
  bit ring_checks_on = 1'b0;

  function automatic logic [7:0] register_value(input logic [3:0] address);
    case (address)
      4'h0: return {7'h00, work[0][0]};
      4'h1: return {4'h0, work[1][3:0]};
      4'h2: return work[2];
      4'h3: return work[3];
      4'h4: return work[4];
      4'h5: return {6'h00, work[5][1:0]};
      4'h8: return 8'hD7;
      default: return 8'h00;
    endcase
  endfunction

  function automatic void register_write(input logic [3:0] address, input logic [7:0] value);
    register_writes++;
    if (address <= 4'h5)
      work[address] = value;
    if (address == 4'h6) begin
      held = config_of(work);
      commits++;
      send_set(held, 1'b1);
    end
  endfunction

  always @(negedge ring_rst_n) begin
    ring_expect_valid = 1'b0;
    ring_byte = 0;
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      if (ring_checks_on && (ring_out_valid !== 1'b0 || ring_out_data !== 8'h00))
        fail($sformatf("ring reset: ring_out_valid %b ring_out_data %h", ring_out_valid, ring_out_data));
      ring_hold = 5;
      ring_log.delete();
    end else if (ring_hold > 0) begin
      if (ring_out_valid === 1'b1)
        ring_log.push_back(ring_out_data);
      ring_hold--;
      ring_expect_valid = 1'b0;
      ring_byte = 0;
    end else begin
      if (ring_checks_on) begin
        if (ring_out_valid !== ring_expect_valid)
          fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, ring_expect_valid));
        else if (ring_expect_valid && (ring_out_data & ring_expect_mask) !== (ring_expect_data & ring_expect_mask))
          fail($sformatf("ring_out_data %h, expected %h under mask %h (header %h)", ring_out_data, ring_expect_data,
                         ring_expect_mask, ring_header));
      end

      ring_expect_valid = ring_in_valid;
      ring_expect_data = ring_in_data;
      ring_expect_mask = 8'hFF;
      if (!ring_in_valid) begin
        ring_byte = 0;
      end else if (ring_byte == 0) begin
        ring_header = ring_in_data;
        ring_byte = 1;
      end else begin
        ring_byte = 0;
        if (ring_header[6:4] == 3'd3) begin
          if (ring_header[7]) begin
            register_write(ring_header[3:0], ring_in_data);
          end else begin
            ring_expect_data = register_value(ring_header[3:0]);
            // STATUS bits 1:0 follow crossings, so only tests that wait for them check them
            if (ring_header[3:0] == 4'h7) begin
              ring_expect_data = (status_expect >= 0) ? 8'(status_expect) : 8'h00;
              ring_expect_mask = (status_expect >= 0) ? 8'hFF : 8'hFC;
            end
            last_read = ring_expect_data;
          end
        end
      end
    end
  end

  // RING DRIVER
  // Every input of the bench changes on a falling clock edge or away from the edges, so the design and
  // the monitors sample the same values on the rising edge.
  bit ring_busy = 1'b0;

  task automatic ring_packet(input logic [7:0] header, input logic [7:0] data);
    while (ring_busy)
      @(posedge ring_clk);
    ring_busy = 1'b1;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    ring_busy = 1'b0;
  endtask

  task automatic reg_write(input int address, input logic [7:0] value);
    ring_packet({1'b1, 3'd3, 4'(address)}, value);
  endtask

  task automatic reg_read(input int address, output logic [7:0] value);
    ring_packet({1'b0, 3'd3, 4'(address)}, 8'($urandom));
    repeat (2) @(posedge ring_clk);
    value = last_read;
  endtask

  // A write packet followed at once by a read packet of the same register
  task automatic write_then_read(input int address, input logic [7:0] value);
    while (ring_busy)
      @(posedge ring_clk);
    ring_busy = 1'b1;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b1, 3'd3, 4'(address)};
    @(negedge ring_clk);
    ring_in_data = value;
    @(negedge ring_clk);
    ring_in_data = {1'b0, 3'd3, 4'(address)};
    @(negedge ring_clk);
    ring_in_data = 8'($urandom);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    ring_busy = 1'b0;
  endtask

  task automatic configure(input config_t cfg);
    reg_write(0, {7'h00, cfg.enable});
    reg_write(1, {4'h0, cfg.shift});
    reg_write(2, cfg.step);
    reg_write(3, cfg.seed[7:0]);
    reg_write(4, cfg.seed[15:8]);
    reg_write(5, {6'h00, cfg.seed[17:16]});
    reg_write(6, 8'h01);
  endtask

  task automatic settle();
    #(SETTLE_NS + 200.0);
  endtask

  task automatic apply(input config_t cfg);
    configure(cfg);
    settle();
  endtask

  function automatic config_t make_config(input int gold, input int step, input int shift);
    config_t cfg;
    cfg.enable = 1'b1;
    cfg.seed = gold_seed(gold);
    cfg.step = 8'(step);
    cfg.shift = 4'(shift);
    return cfg;
  endfunction

  // SAMPLE STREAM
  int stream_frame = 0;
  int stream_window = -1;
  bit junk_marks = 1'b0;                              // frame marks and erasures on samples that do not count

  function automatic logic [31:0] pack_sample(input int si, input int sq);
    logic [3:0] junk_low;
    logic [3:0] junk_high;
    junk_low = 4'($urandom);
    junk_high = 4'($urandom);
    return {junk_high, 12'(sq), junk_low, 12'(si)};
  endfunction

  // Presents one sample and returns on the edge that accepts it
  int put_edges = 0;

  task automatic wait_accept();
    put_edges = 0;
    do begin
      @(posedge clk);
      put_edges++;
    end while (s_axis_tready !== 1'b1);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic put_sample(input int si, input int sq, input logic [3:0] user);
    @(negedge clk);
    s_axis_tdata = pack_sample(si, sq);
    s_axis_tuser = user;
    s_axis_tvalid = 1'b1;
    wait_accept();
  endtask

  task automatic filler(input int samples);
    logic [3:0] user;
    for (int n = 0; n < samples; n++) begin
      user = {1'($urandom), junk_marks ? 2'($urandom) : 2'b00, 1'b0};
      put_sample($urandom_range(200) - 100, $urandom_range(200) - 100, user);
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // ACTIONS INSIDE A FRAME
  typedef enum int {
    NO_ACTION,
    CORE_RESET,
    CORE_RESET_IN_BLOCK,
    RING_RESET,
    ABORT,
    RESTART_WINDOW,
    RESTART_FRAME
  } action_t;

  int core_reset_accept_cycles = -1;
  int ring_first_packet_bytes = -1;

  task automatic core_reset_pulse(input real width_ns);
    rst_n = 1'b0;
    #(width_ns);
    rst_n = 1'b1;
  endtask

  // The header of the first ring packet after a ring reset comes on the first ring_clk edge after the rise,
  // before the node leaves reset, so the packet is dropped whole.
  task automatic first_ring_access_after_ring_reset();
    @(posedge ring_rst_n);
    ring_busy = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, 3'd3, 4'h8};
    @(negedge ring_clk);
    ring_in_data = 8'h00;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (5) @(posedge ring_clk);
    ring_busy = 1'b0;
    ring_first_packet_bytes = ring_log.size();
    if (ring_log.size() != 0)
      fail($sformatf("first ring packet after the ring reset came out as %0d bytes %p", ring_log.size(), ring_log));
    $display("first ring packet after the ring reset: %0d bytes forwarded", ring_log.size());
  endtask

  task automatic first_ring_access_after_core_reset();
    @(posedge rst_n);
    while (ring_busy)
      @(posedge ring_clk);
    ring_busy = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, 3'd3, 4'h8};
    @(negedge ring_clk);
    ring_in_data = 8'h5A;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    ring_busy = 1'b0;
  endtask

  // The sample stays presented through the reset and is accepted as soon as the design is out of it
  task automatic do_core_reset(input int si, input int sq);
    fork
      first_ring_access_after_core_reset();
    join_none
    @(negedge clk);
    s_axis_tdata = pack_sample(si, sq);
    s_axis_tuser = 4'h0;
    s_axis_tvalid = 1'b1;
    #3.0;
    core_reset_pulse(200.5 + $urandom_range(100));
    wait_accept();
    core_reset_accept_cycles = put_edges;
    // Two synchronizer flops and the ready register put the first acceptance on the fourth edge
    $display("core reset released: the waiting sample was accepted on edge %0d after it", put_edges);
    if (put_edges > 4)
      fail($sformatf("s_axis_tready rose %0d cycles after the core reset ended", put_edges));
  endtask

  task automatic do_ring_reset();
    fork
      ring_packet({1'b0, 3'd3, 4'h2}, 8'h00);
    join_none
    repeat (2) @(posedge ring_clk);
    #5.0;
    ring_rst_n = 1'b0;
    #(300.0 + $urandom_range(100));
    fork
      first_ring_access_after_ring_reset();
    join_none
    @(negedge ring_clk);
    #7.0;
    ring_rst_n = 1'b1;
  endtask

  // Drops ring_rst_n 3 ns after a clk edge, so the edges after the fall are counted without doubt, and presents a
  // frame start that is accepted on the given edge after the fall
  task automatic ring_reset_with_frame_start(input int lead, input int frame_edge);
    repeat (lead) @(posedge clk);
    #3.0;
    ring_rst_n = 1'b0;
    repeat (frame_edge - 1) @(posedge clk);
    put_sample(stim.i[0][0], stim.q[0][0], 4'b0011);
    if (cycle != ring_fall_cycle + frame_edge)
      fail($sformatf("bench schedule: frame start on edge %0d after the ring reset fell, not on edge %0d",
                     cycle - ring_fall_cycle, frame_edge));
    filler(20);
    @(negedge ring_clk);
    #7.0;
    ring_rst_n = 1'b1;
  endtask

  // Software enables the estimator again as soon as the node is out of reset
  task automatic reenable(input config_t cfg);
    repeat (8) @(posedge ring_clk);
    apply(cfg);
  endtask

  // Sends one frame of windows starting every spacing cycles. last_spacing applies to the last window.
  // The action runs at sample 20 of window action_window.
  task automatic send_frame(input int windows = WINDOWS,
                            input int spacing = CLOSE_SPACING, input int last_spacing = 0,
                            input bit frame_mark = 1'b1, input int erased = 0,
                            input int action_window = -1, input action_t action = NO_ACTION, input int tail = 0);
    logic [3:0] user;
    int gap;
    bit acted;
    acted = 1'b0;
    stream_frame++;
    for (int j = 0; j < windows; j++) begin
      stream_window = j;
      gap = (j == windows - 2 && last_spacing > 0) ? last_spacing : spacing;
      for (int n = 0; n < WINDOW_SAMPLES; n++) begin
        if (n == 0)
          user = {1'($urandom), erased[j], frame_mark && j == 0, 1'b1};
        else
          user = {1'($urandom), junk_marks ? 2'($urandom) : 2'b00, 1'b0};
        if (j == action_window && n == 20 && !acted) begin
          acted = 1'b1;
          case (action)
            CORE_RESET: begin
              do_core_reset(stim.i[j][n], stim.q[j][n]);
              continue;
            end
            RING_RESET: begin
              do_ring_reset();
              return;
            end
            ABORT: return;
            RESTART_WINDOW: begin
              n = 0;
              user = {2'b00, 1'b0, 1'b1};
            end
            RESTART_FRAME: begin
              n = 0;
              j = 0;
              stream_frame++;
              user = {2'b00, 1'b1, 1'b1};
            end
            default: ;
          endcase
        end
        put_sample(stim.i[j % WINDOWS][n], stim.q[j % WINDOWS][n], user);
      end
      if (j == windows - 1 && tail > 0)
        gap = tail;

      // A reset 600 cycles after a window is stored meets the block of that window in progress
      if (j == action_window && action == CORE_RESET_IN_BLOCK) begin
        filler(300);
        do_core_reset(0, 0);
        filler((gap - WINDOW_CYCLES) / 2 - 301);
      end else begin
        filler((gap - WINDOW_CYCLES) / 2);
      end
    end
    stream_window = -1;
  endtask

  // STIMULUS

  function automatic real bin_frequency(input real bin, input int step);
    return (bin - 16.0) * real'(step) / 4096.0;
  endfunction

  function automatic void random_frame(input config_t cfg, input real amplitude, input real noise);
    real delay;
    real bin;
    delay = -0.95 + 1.8 * uniform();
    bin = 1.5 + 28.0 * uniform();
    stim.tone(cfg.seed, delay, bin_frequency(bin, int'(cfg.step)), amplitude, noise);
  endfunction

  // Checks that a stimulus puts the model's peak where the test wants it (-1: anywhere)
  function automatic void expect_peak(input config_t cfg, input int delay_index, input int bin, input bit saturated,
                                      input string what);
    result_t result;
    result = stim.evaluate(cfg);
    $display("%s: model word %08h, peak at delay index %0d bin %0d, energy %0d", what, result.word, result.peak_delay,
             result.peak_bin, result.peak_energy);
    if ((delay_index >= 0 && result.peak_delay != delay_index) || (bin >= 0 && result.peak_bin != bin) ||
        (saturated && result.peak_energy != ENERGY_MAX))
      fail($sformatf("bench stimulus: %s does not place the peak as intended", what));
  endfunction

  // Waits until every expected word has been delivered, then for a quiet spell
  task automatic drain(input int quiet_cycles = 3000);
    int waited;
    waited = 0;
    while (expected.size() != 0 && waited < DRAIN_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d correction words missing, the first for frame %0d", expected.size(), expected[0].frame));
      expected.delete();
    end
    idle(quiet_cycles);
  endtask

  task automatic start_up();
    reset_registers();
    core_set = default_config();
    next_set = core_set;
    #103.0;
    ring_rst_n = 1'b1;
    #54.0;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    checks_on = 1'b1;
    ring_checks_on = 1'b1;
    repeat (6) @(posedge ring_clk);
  endtask

  // TESTS
  task automatic test_workload();
    config_t cfg;
    longint latencies [5];
    longint latency_max;
    longint delta;
    longint block;
    cfg = make_config(17, 57, 4);
    apply(cfg);
    for (int f = 0; f < 5; f++) begin
      random_frame(cfg, 300.0 + 100.0 * f, 250.0);
      if (f < 4) begin
        send_frame(WINDOWS, NORMAL_SPACING);
      end else begin
        send_frame(WINDOWS, NORMAL_SPACING, WINDOW_CYCLES);
        delta = window_end[WINDOWS - 1] - window_end[WINDOWS - 2];
      end
      drain(0);
      latencies[f] = (words_checked == f + 1) ? last_latency : -1;
    end
    latency_max = 0;
    for (int f = 0; f < 4; f++) begin
      if (latencies[f] < 0)
        fail($sformatf("no latency measured for frame %0d", f));
      else if (latencies[f] > latency_max)
        latency_max = latencies[f];
    end
    block = latencies[4] - latencies[3] + delta;
    $display("latency at normal spacing %0d cycles, with the last window %0d cycles after the one before %0d cycles",
             latencies[3], delta, latencies[4]);
    if (latencies[4] < 0 || latencies[3] < 0 || block <= 0 || delta != WINDOW_CYCLES)
      fail("block length cannot be measured");
    $display("FIGURE block_cycles %0d", block);
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  task automatic test_core_reset();
    config_t cfg;
    cfg = make_config(3, 57, 4);
    apply(cfg);
    $display("core reset after %0d register writes", register_writes);
    random_frame(cfg, 400.0, 150.0);
    send_frame();
    random_frame(cfg, 400.0, 150.0);
    send_frame(WINDOWS, CLOSE_SPACING, 0, 1'b1, 0, 5, CORE_RESET);
    random_frame(cfg, 500.0, 200.0);
    send_frame();
    drain(0);

    cfg = make_config(9, 71, 3);
    configure(cfg);
    reg_write(9, 8'h44);
    settle();
    $display("core reset after %0d register writes", register_writes);
    random_frame(cfg, 400.0, 150.0);
    send_frame();
    random_frame(cfg, 400.0, 150.0);
    send_frame(WINDOWS, CLOSE_SPACING, 0, 1'b1, 0, 3, CORE_RESET_IN_BLOCK);
    random_frame(cfg, 400.0, 150.0);
    send_frame();
    drain(0);

    // About 11 ns of core reset that falls between two ring_clk edges
    @(posedge ring_clk);
    #4.0;
    core_reset_pulse(11.0);
    idle(2);
    @(negedge ring_clk);
    #2.5;
    core_reset_pulse(11.0);
    settle();
    for (int f = 0; f < 2; f++) begin
      random_frame(cfg, 400.0, 150.0);
      send_frame();
    end
  endtask

  task automatic test_control();
    config_t cfg;
    config_t faint;
    cfg = make_config(19, 57, 4);
    apply(cfg);

    // One idle cycle after every window, so the windows of a frame lie an odd number of cycles apart
    random_frame(cfg, 400.0, 150.0);
    stream_frame++;
    for (int j = 0; j < WINDOWS; j++) begin
      stream_window = j;
      for (int n = 0; n < WINDOW_SAMPLES; n++)
        put_sample(stim.i[j][n], stim.q[j][n], {1'($urandom), 1'b0, n == 0 && j == 0, n == 0});
      filler((CLOSE_SPACING - WINDOW_CYCLES) / 2);
      idle(1);
    end
    stream_window = -1;

    // Peak in the last pass of a block
    stim.tone(cfg.seed, 0.875, bin_frequency(27.4, 57), 800.0, 0.0);
    expect_peak(cfg, 15, 27, 1'b0, "peak at delay +7 in the last bin group");
    send_frame();
    drain(0);

    // Faint peaks at large shifts, where the low bits of every neighbour energy reach the fine estimate
    for (int f = 0; f < 3; f++) begin
      faint = make_config(19, 57, 8 + 2 * f);
      apply(faint);
      stim.tone(faint.seed, -0.3 + 0.25 * f, bin_frequency(6.3 + 8.6 * f, 57), 2.0 * (1 << f), 0.3);
      expect_peak(faint, -1, -1, 1'b0, $sformatf("faint peak at shift %0d", faint.shift));
      send_frame();
    end
    drain(0);

    // A full frame is stored far ahead of its blocks and a short frame then waits in the other buffer. Every
    // block of the full frame must still run. The next frame start abandons the short frame. The second pass
    // puts the two frames in the other buffers.
    apply(cfg);
    for (int pass = 0; pass < 2; pass++) begin
      random_frame(cfg, 400.0, 150.0);
      send_frame(WINDOWS, WINDOW_CYCLES + 40);
      random_frame(cfg, 400.0, 150.0);
      send_frame(3, WINDOW_CYCLES + 40);
      for (int waited = 0; expected.size() != 0 && waited < WINDOWS * 2400; waited++)
        @(posedge clk);
      drain(0);
      random_frame(cfg, 400.0, 150.0);
      send_frame();
    end

    // Sets committed with no transfer running, each followed by a frame start as soon as it must have reached
    // the core
    for (int trial = 0; trial < 3; trial++) begin
      cfg = make_config(23 + trial, 61 + 20 * trial, 4);
      reg_write(2, cfg.step);
      reg_write(3, cfg.seed[7:0]);
      reg_write(4, cfg.seed[15:8]);
      reg_write(5, {6'h00, cfg.seed[17:16]});
      repeat (trial) @(posedge ring_clk);
      reg_write(6, 8'h01);
      while ($realtime < next_time + TAKEN_NS + 20.0)
        @(negedge clk);
      random_frame(cfg, 400.0, 150.0);
      send_frame();
    end
  endtask

  // RING NODE ACROSS A RING RESET
  // The node leaves reset on the second ring_clk edge after ring_rst_n rises, so the first header that it serves
  // arrives on the third. A packet whose header arrives earlier is dropped whole.
  localparam int NODE_FIRST_EDGE = 3;

  // A ring reset, then four bytes back to back from edge first_edge after the rise. The monitor stands aside while
  // the bytes are framed here by the node's rules, and each output is taken in the half cycle after its edge.
  // Writes that the node serves go to the register model.
  task automatic ring_reset_bytes(input logic [7:0] bytes [4], input int first_edge, input string what);
    int last_edge;
    int count;
    int header_edge;
    logic [7:0] header;
    logic [7:0] dropped [$];
    bit expect_valid;
    logic [7:0] expect_data;
    logic [7:0] value;

    while (ring_busy)
      @(posedge ring_clk);
    ring_busy = 1'b1;
    @(negedge ring_clk);
    #7.0;
    ring_rst_n = 1'b0;
    #(300.0 + $urandom_range(100));
    @(negedge ring_clk);
    #7.0;
    last_edge = first_edge + 4;
    ring_hold = last_edge + 1;
    ring_rst_n = 1'b1;

    count = 0;
    header_edge = 0;
    header = 8'h00;
    for (int e = 1; e <= last_edge; e++) begin
      ring_in_valid = (e >= first_edge && e < first_edge + 4);
      ring_in_data = ring_in_valid ? bytes[e - first_edge] : 8'h00;

      // Expected output after this edge
      expect_valid = 1'b0;
      expect_data = ring_in_data;
      if (!ring_in_valid) begin
        count = 0;
      end else if (count == 0) begin
        count = 1;
        header = ring_in_data;
        header_edge = e;
        expect_valid = (e >= NODE_FIRST_EDGE);
      end else begin
        count = 0;
        expect_valid = (header_edge >= NODE_FIRST_EDGE);
        if (expect_valid && header[6:4] == 3'd3) begin
          if (header[7])
            register_write(header[3:0], ring_in_data);
          else
            expect_data = register_value(header[3:0]);
        end
      end
      if (ring_in_valid && !expect_valid)
        dropped.push_back(ring_in_data);
      if (e < NODE_FIRST_EDGE)
        expect_data = 8'h00;

      @(posedge ring_clk);
      @(negedge ring_clk);
      if ($isunknown({ring_out_valid, ring_out_data}))
        fail($sformatf("%s: ring_out_valid %b ring_out_data %h after edge %0d", what, ring_out_valid, ring_out_data,
                       e));
      else if (ring_out_valid !== expect_valid ||
               ((expect_valid || e < NODE_FIRST_EDGE) && ring_out_data !== expect_data))
        fail($sformatf("%s: ring_out_valid %b ring_out_data %02h after edge %0d, expected %b %02h", what,
                       ring_out_valid, ring_out_data, e, expect_valid, expect_data));
      if (ring_out_valid === 1'b1 && ring_out_data inside {dropped} && !(expect_valid && expect_data === ring_out_data))
        fail($sformatf("%s: byte %02h of a dropped packet forwarded after edge %0d", what, ring_out_data, e));
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    ring_busy = 1'b0;

    // The monitor checks a later read against the register model
    reg_read(2, value);
    $display("%s: %0d bytes dropped, STEP expected at %02h", what, dropped.size(), value);
  endtask

  task automatic ring_reset_framing();
    logic [7:0] read_id [4] = '{8'h38, 8'hB2, 8'h32, 8'h00};
    logic [7:0] write_step [4] = '{8'hB2, 8'hB2, 8'h32, 8'h00};

    // A read of ID whose header comes on edge 2 is dropped, and its data byte, a write header of STEP, is not
    // taken as a header. STEP keeps its default, also in the set that the next COMMIT sends to the core.
    ring_reset_bytes(read_id, 2, "read of ID from edge 2");
    reg_write(0, 8'h01);
    reg_write(6, 8'h01);
    settle();
    random_frame(held, 400.0, 150.0);
    send_frame();
    drain(0);

    // A write of STEP, whose data byte is again a write header of STEP, with its header on each of the first five
    // edges, and a read of STEP behind it
    for (int edge_number = 1; edge_number <= 5; edge_number++)
      ring_reset_bytes(write_step, edge_number, $sformatf("write of STEP from edge %0d", edge_number));
  endtask

  task automatic test_ring_reset();
    config_t cfg;
    logic [7:0] value;
    ring_reset_framing();

    cfg = make_config(5, 57, 4);
    apply(cfg);
    $display("ring reset after %0d register writes", register_writes);
    random_frame(cfg, 400.0, 150.0);
    send_frame();
    drain(0);
    random_frame(cfg, 400.0, 150.0);
    send_frame(WINDOWS, CLOSE_SPACING, 0, 1'b1, 0, 5, RING_RESET);

    // A frame start within a few core cycles of the ring reset's end finds the defaults, so no word
    random_frame(cfg, 400.0, 150.0);
    send_frame();
    status_expect = 8'h01;
    reg_read(7, value);
    status_expect = -1;
    for (int r = 0; r < 9; r++)
      reg_read(r, value);

    cfg = make_config(6, 90, 5);
    configure(cfg);
    settle();
    random_frame(cfg, 400.0, 150.0);
    send_frame();
    drain(0);

    // The last write before this reset goes to SHIFT, so a stale write after the reset would show
    reg_write(1, 8'h0B);
    $display("ring reset after %0d register writes", register_writes);
    random_frame(cfg, 400.0, 150.0);
    send_frame(WINDOWS, CLOSE_SPACING, 0, 1'b1, 0, 8, RING_RESET);
    idle(500);
    for (int r = 0; r < 9; r++)
      reg_read(r, value);

    // The defaults leave the estimator off until software enables it again
    random_frame(cfg, 400.0, 150.0);
    send_frame();
    configure(cfg);
    settle();
    for (int f = 0; f < 2; f++) begin
      random_frame(cfg, 500.0, 150.0);
      send_frame();
    end
  endtask

  task automatic test_ring_edges();
    config_t cfg;
    cfg = make_config(11, 57, 4);
    apply(cfg);

    // The same set is committed again and the ring reset falls after the core has taken it, while the transfer
    // still runs. The frame start on the second edge is opened in the free buffer and abandoned, so the frame
    // after the quick re-enable needs the buffer of the first frame. That buffer is held until the block of
    // its second window has run, which starts 2 cycles after the window is stored.
    random_frame(cfg, 400.0, 150.0);
    send_frame(2, CLOSE_SPACING, 0, 1'b1, 0, -1, NO_ACTION, WINDOW_CYCLES + 2);
    reg_write(6, 8'h01);
    while ($realtime < next_time + TAKEN_NS)
      @(negedge clk);
    ring_reset_with_frame_start(1, 2);
    reenable(cfg);
    if (cycle + 2 >= window_end[1] + 2 + BLOCK_CYCLES)
      fail("bench schedule: the re-enabled frame starts after the first frame's block has ended");
    random_frame(cfg, 400.0, 150.0);
    other_buffer_live = 1'b1;
    send_frame();
    drain(0);

    // The block of the last window starts on about the first edge, and a frame start on the first edge is
    // opened. Both buffers are free again RING_FREE_CYCLES after the fall: a frame start then takes the first
    // frame's buffer and the restart 20 samples later the other one.
    random_frame(cfg, 400.0, 150.0);
    send_frame(2, CLOSE_SPACING, 0, 1'b1, 0, -1, NO_ACTION, WINDOW_CYCLES + 2);
    ring_reset_with_frame_start(3, 1);
    reenable(cfg);
    while (cycle < ring_fall_cycle + RING_FREE_CYCLES - 2)
      @(negedge clk);
    random_frame(cfg, 400.0, 150.0);
    send_frame(WINDOWS, CLOSE_SPACING, 0, 1'b1, 0, 0, RESTART_FRAME);
    drain(0);

    // A frame start on the third edge is not opened, so the next frame takes the free buffer
    random_frame(cfg, 400.0, 150.0);
    send_frame(2, CLOSE_SPACING, 0, 1'b1, 0, -1, NO_ACTION, WINDOW_CYCLES + 2);
    ring_reset_with_frame_start(20, 3);
    reenable(cfg);
    random_frame(cfg, 400.0, 150.0);
    send_frame();
  endtask

  task automatic test_marks();
    config_t cfg;
    config_t off;
    cfg = make_config(21, 57, 4);
    junk_marks = 1'b1;

    // Windows without a frame start while no frame is open are ignored
    apply(cfg);
    random_frame(cfg, 400.0, 150.0);
    send_frame(2, CLOSE_SPACING, 0, 1'b0);

    // Erased windows are stored and used like any other
    random_frame(cfg, 400.0, 150.0);
    send_frame(WINDOWS, CLOSE_SPACING, 0, 1'b1, 12'b1010_0000_0101);

    // A window mark inside a window restarts the window
    random_frame(cfg, 400.0, 150.0);
    send_frame(WINDOWS, CLOSE_SPACING, 0, 1'b1, 0, 4, RESTART_WINDOW);

    // A frame start inside a window abandons the open frame
    random_frame(cfg, 400.0, 150.0);
    send_frame(WINDOWS, CLOSE_SPACING, 0, 1'b1, 0, 6, RESTART_FRAME);

    // Short frames and a frame start after the twelfth window without a thirteenth
    random_frame(cfg, 400.0, 150.0);
    send_frame(5);
    random_frame(cfg, 400.0, 150.0);
    send_frame(1);
    random_frame(cfg, 400.0, 150.0);
    send_frame();

    // A thirteenth and fourteenth window are dropped
    random_frame(cfg, 400.0, 150.0);
    send_frame(WINDOWS + 2);
    random_frame(cfg, 400.0, 150.0);
    send_frame();
    drain(0);

    // A frame start while the estimator is disabled does not open a frame
    off = cfg;
    off.enable = 1'b0;
    apply(off);
    random_frame(cfg, 400.0, 150.0);
    send_frame();
    apply(cfg);
    random_frame(cfg, 400.0, 150.0);
    send_frame(WINDOWS, CLOSE_SPACING + 300, 0, 1'b1, 12'hFFF);
    junk_marks = 1'b0;
    drain(0);

    // Two frames of windows with no gap between them fill both buffers while the first frame's
    // blocks run back to back, so a third frame start is refused. Nothing frees a buffer before
    // the peak search of the first frame, some 27,000 cycles after its start. The pilots lie
    // near delay -6, where the first pair of each window carries a tap.
    for (int f = 0; f < 3; f++) begin
      stim.tone(cfg.seed, -0.78 + 0.07 * f, bin_frequency(4.0 + 9.3 * f, 57), 400.0, 150.0);
      expect_peak(cfg, -1, -1, 1'b0, $sformatf("burst frame %0d", f));
      if (f == 2)
        other_buffer_live = 1'b1;
      send_frame(WINDOWS, WINDOW_CYCLES + 40);
    end
    for (int waited = 0; expected.size() != 0 && waited < 2 * WINDOWS * 2400; waited++)
      @(posedge clk);
    drain(0);
  endtask

  // BIN AND DELAY SWEEP
  // Bins 1, 9 and 25 and their neighbours are swept at steps 68, 145 and 114, where the adder that forms the bin
  // step in revision B0 carries from bits 2 to 5 through bits 6 to 9. Step 57 gives these bins no such carry.
  localparam int SHORT_SPACING = 2400;

  // The simulator cannot wait on a task variable inside a fork, so the frame count to wait for is kept here
  int frames_wanted = 0;

  function automatic int sweep_step(input int bin);
    if (bin <= 2)
      return 68;
    if (bin >= 8 && bin <= 10)
      return 145;
    if (bin >= 24 && bin <= 26)
      return 114;
    return 57;
  endfunction

  task automatic test_bins();
    config_t cfg;
    expected_t placed;
    bit bin_hit [BINS];
    bit delay_hit [DELAYS];
    int delay_index;
    real delay;
    real frequency;

    // Above about 0.1 turns a symbol the peak leaves an odd delay index for its even neighbour, so the odd
    // indices go to bins 13 to 20. Bins at 0.2 turns a symbol or more take multiples of 4, which need no
    // interpolation.
    int delay_of [BINS] = '{4, 8, 12, 14, 2, 0, 12, 8, 0, 4, 8, 14, 6, 9, 3, 13,
                            1, 15, 5, 11, 7, 10, 12, 8, 0, 12, 4, 14, 6, 0, 12, 10};
    real bin_offset [4] = '{0.2, -0.2, 0.1, -0.1};
    watchdog_ns = 16.0e6;

    for (int bin = 0; bin < BINS; bin++) begin
      if (bin == 0 || sweep_step(bin) != sweep_step(bin - 1)) begin
        drain(0);
        cfg = make_config(13, sweep_step(bin), 4);
        apply(cfg);
      end

      // One frame for each bin, 0.01 symbol early or late on odd delay indices
      delay_index = delay_of[bin];
      delay = real'(delay_index - 8) / 8.0;
      if (delay_index % 4 == 1)
        delay += 0.01;
      else if (delay_index % 4 == 3)
        delay -= 0.01;
      frequency = bin_frequency(real'(bin) + bin_offset[bin % 4], int'(cfg.step));
      stim.tone(cfg.seed, delay, frequency, 500.0, 30.0);

      // The scoreboard's entry of the frame carries the model's peak
      frames_wanted = frames_completed + 1;
      fork
        begin
          wait (frames_completed == frames_wanted);
          placed = expected[$];
        end
      join_none
      send_frame(WINDOWS, SHORT_SPACING);
      if (frames_completed != frames_wanted) begin
        fail($sformatf("bench schedule: the frame for bin %0d was not stored", bin));
        continue;
      end
      $display("bin %0d at step %0d: model word %08h, peak at delay index %0d bin %0d", bin, cfg.step, placed.word,
               placed.peak_delay, placed.peak_bin);
      if (placed.peak_bin != bin || placed.peak_delay != delay_index)
        fail($sformatf("bench stimulus: frame %0d does not place the peak on bin %0d at delay index %0d",
                       placed.frame, bin, delay_index));
      bin_hit[placed.peak_bin] = 1'b1;
      delay_hit[placed.peak_delay] = 1'b1;
    end

    // Peak coverage
    for (int bin = 0; bin < BINS; bin++)
      if (!bin_hit[bin])
        fail($sformatf("no frame put the peak on bin %0d", bin));
    for (int index = 0; index < DELAYS; index++)
      if (!delay_hit[index])
        fail($sformatf("no frame put the peak on delay index %0d", index));
  endtask

  // PL SCRAMBLING REFERENCE
  // The x and y sequences of the DVB-S2 standard are generated bit by bit from their recurrences, up to the index
  // i + 131072 of the last pilot of a frame. The reference takes no tap from the scrambler or the model.
  localparam int Q_OFFSET = 131072;
  localparam int LAST_PILOT_INDEX = DATA_SYMBOLS + BLOCK_PERIOD * (WINDOWS - 1) + PILOTS - 1;

  class standard_pilots;
    int gold;
    bit x [];
    bit y [];

    function new(input int index);
      int length;
      gold = index;
      length = index + LAST_PILOT_INDEX + Q_OFFSET + 1;
      x = new[length];
      y = new[length];
      for (int i = 0; i < 18; i++) begin
        x[i] = (i == 0);
        y[i] = 1'b1;
      end
      for (int i = 0; i + 18 < length; i++) begin
        x[i + 18] = x[i + 7] ^ x[i];
        y[i + 18] = y[i + 10] ^ y[i + 7] ^ y[i + 5] ^ y[i];
      end
    endfunction

    function bit z(input int i);
      return x[i + gold] ^ y[i];
    endfunction

    // R(i) = 2 z(i + 131072) + z(i) of pilot k of block j
    function logic [1:0] value(input int block, input int k);
      int i;
      i = DATA_SYMBOLS + BLOCK_PERIOD * block + k;
      return {z(i + Q_OFFSET), z(i)};
    endfunction

    // States at the first pilot (index 1,440), bit j holding index 1,440 + j
    function logic [17:0] x_state();
      logic [17:0] state;
      for (int j = 0; j < 18; j++)
        state[j] = x[gold + DATA_SYMBOLS + j];
      return state;
    endfunction

    function logic [17:0] y_state();
      logic [17:0] state;
      for (int j = 0; j < 18; j++)
        state[j] = y[DATA_SYMBOLS + j];
      return state;
    endfunction

    // Twelve windows of pilots (1 + j) / sqrt(2) turned by R quarter turns, with random data symbols around each
    // pilot block. The delay is in symbols late and the frequency in turns per symbol, as for make_frame.
    function void frame(input frame_data target, input real delay, input real frequency, input real amplitude,
                        input real noise);
      real pi;
      real level;
      real phase0;
      real phase;
      real symbol_i [LAST - FIRST + 1];
      real symbol_q [LAST - FIRST + 1];
      real turned;
      real t;
      real p;
      real v_i;
      real v_q;
      pi = 3.14159265358979;
      level = amplitude / $sqrt(2.0);
      phase0 = 2.0 * pi * uniform();
      for (int block = 0; block < WINDOWS; block++) begin
        for (int s = FIRST; s <= LAST; s++) begin
          if (s >= 0 && s < PILOTS) begin
            symbol_i[s - FIRST] = level;
            symbol_q[s - FIRST] = level;
            repeat (value(block, s)) begin
              turned = symbol_i[s - FIRST];
              symbol_i[s - FIRST] = -symbol_q[s - FIRST];
              symbol_q[s - FIRST] = turned;
            end
          end else begin
            symbol_i[s - FIRST] = ($urandom_range(1) == 1) ? level : -level;
            symbol_q[s - FIRST] = ($urandom_range(1) == 1) ? level : -level;
          end
        end

        for (int n = 0; n < WINDOW_SAMPLES; n++) begin
          t = (n - 4) / 2.0;
          v_i = 0.0;
          v_q = 0.0;
          for (int s = FIRST; s <= LAST; s++) begin
            if (t - s - delay > 5.0 || t - s - delay < -5.0)
              continue;
            p = pulse(t - s - delay);
            v_i += symbol_i[s - FIRST] * p;
            v_q += symbol_q[s - FIRST] * p;
          end
          phase = phase0 + 2.0 * pi * frequency * (t + real'(BLOCK_PERIOD * block));
          target.i[block][n] = quantize(v_i * $cos(phase) - v_q * $sin(phase) + noise * gaussian());
          target.q[block][n] = quantize(v_i * $sin(phase) + v_q * $cos(phase) + noise * gaussian());
        end
      end
    endfunction
  endclass

  // One frame of pilots scrambled by the reference for a Gold code, whose seed goes to the SEED registers over
  // the ring. The scoreboard holds the word to the model's, and the word must give the delay index and bin of the
  // pilots, which a scrambling value off the standard would move to a random peak.
  task automatic standard_pilot_frame(input int gold, input int delay_index, input real bin, input int step);
    standard_pilots reference;
    config_t cfg;
    logic [1:0] first_values [8];
    int words;
    int timing;
    int frequency;
    int bin_index;

    reference = new(gold);
    if (reference.y_state() != 18'h247B8)
      fail($sformatf("scrambling reference: y state %05h at index 1,440", reference.y_state()));
    if (gold == 0) begin
      first_values = '{3, 2, 2, 2, 1, 1, 2, 3};
      if (reference.x_state() != 18'h35B09)
        fail($sformatf("scrambling reference: Gold code 0 gives SCR_X %05h", reference.x_state()));
      for (int k = 0; k < 8; k++)
        if (reference.value(0, k) != first_values[k])
          fail($sformatf("scrambling reference: Gold code 0, pilot %0d of block 0 has R %0d", k,
                         reference.value(0, k)));
    end

    cfg.enable = 1'b1;
    cfg.shift = 4'd4;
    cfg.step = 8'(step);
    cfg.seed = reference.x_state();
    apply(cfg);
    reference.frame(stim, real'(delay_index - 8) / 8.0, bin_frequency(bin, step), 500.0, 30.0);
    words = words_checked;
    send_frame(WINDOWS, SHORT_SPACING);
    drain(0);

    timing = int'(signed'(presented[30:16]));
    frequency = int'(signed'(presented[15:0]));
    bin_index = $rtoi(bin + 0.5);
    $display("Gold code %0d, SCR_X %05h: word %08h, timing %0d and frequency %0d for delay index %0d and bin %0.1f",
             gold, cfg.seed, presented, timing, frequency, delay_index, bin);
    if (words_checked != words + 1)
      fail($sformatf("Gold code %0d: no correction word for the pilots", gold));
    else if (!presented[31] || timing < (delay_index - 8) * 256 - 127 || timing > (delay_index - 8) * 256 + 127 ||
             frequency < (bin_index - 16) * 256 - 127 || frequency > (bin_index - 16) * 256 + 127)
      fail($sformatf("Gold code %0d: word %08h misses the pilots at delay index %0d and bin %0d", gold, presented,
                     delay_index, bin_index));
  endtask

  task automatic test_edges();
    config_t cfg;
    cfg = make_config(2, 57, 4);
    apply(cfg);

    stim.clear();
    expect_peak(cfg, -1, -1, 1'b0, "all-zero frame");
    send_frame();

    stim.tone(cfg.seed, -1.0, bin_frequency(12.3, 57), 800.0, 0.0);
    expect_peak(cfg, 0, -1, 1'b0, "peak at delay -8");
    send_frame();
    stim.tone(cfg.seed, 0.875, bin_frequency(19.6, 57), 800.0, 0.0);
    expect_peak(cfg, 15, -1, 1'b0, "peak at delay +7");
    send_frame();
    stim.tone(cfg.seed, 0.2, bin_frequency(0.0, 57), 800.0, 0.0);
    expect_peak(cfg, -1, 0, 1'b0, "peak at bin 0");
    send_frame();
    stim.tone(cfg.seed, -0.4, bin_frequency(31.0, 57), 800.0, 0.0);
    expect_peak(cfg, -1, 31, 1'b0, "peak at bin 31");
    send_frame();
    drain(0);

    // Saturation in the energy and in the accumulation
    cfg = make_config(2, 57, 0);
    apply(cfg);
    stim.tone(cfg.seed, 0.3, bin_frequency(9.4, 57), 2400.0, 0.0);
    expect_peak(cfg, -1, -1, 1'b1, "strong signal at shift 0");
    send_frame();
    stim.tone(cfg.seed, -0.3, bin_frequency(22.7, 57), 700.0, 20.0);
    expect_peak(cfg, -1, -1, 1'b1, "accumulation carry at shift 0");
    send_frame();

    // Weak signals at small shifts, where the low bits of every energy reach the estimate
    stim.tone(cfg.seed, 0.45, bin_frequency(13.2, 57), 2.0, 0.7);
    expect_peak(cfg, -1, -1, 1'b0, "weak signal at shift 0");
    send_frame();

    // Pilots of about one LSB, where the energies are a few thousand and their low bits move the estimate
    stim.tone(cfg.seed, -0.15, bin_frequency(17.8, 57), 0.7, 0.6);
    expect_peak(cfg, -1, -1, 1'b0, "pilots of 0.7 LSB at shift 0");
    send_frame();
    stim.tone(cfg.seed, 0.65, bin_frequency(6.4, 57), 1.0, 0.6);
    expect_peak(cfg, -1, -1, 1'b0, "pilots of 1 LSB at shift 0");
    send_frame();
    drain(0);
    cfg = make_config(2, 57, 2);
    apply(cfg);
    stim.tone(cfg.seed, -0.6, bin_frequency(20.3, 57), 12.0, 3.0);
    expect_peak(cfg, -1, -1, 1'b0, "weak signal at shift 2");
    send_frame();
    drain(0);

    // Every bin alike: ties keep the first write and the flat bin axis gives no estimate
    cfg = make_config(2, 0, 15);
    apply(cfg);
    stim.tone(cfg.seed, 0.1, 0.0, 900.0, 50.0);
    expect_peak(cfg, -1, LANES - 1, 1'b0, "bin step 0");
    send_frame();
    drain(0);

    // Pilots scrambled as the standard defines it, for Gold codes 0 and 3,070
    standard_pilot_frame(0, 10, 21.1, 57);
    standard_pilot_frame(3070, 4, 8.9, 57);
  endtask

  // LIVE CONFIGURATION
  frame_data second = new();

  // Bit 0 of pick takes the seed from next, bit 1 the step and bit 2 the shift
  function automatic config_t mixed_set(input config_t cfg, input config_t next, input int pick);
    config_t mix;
    mix = cfg;
    if (pick[0])
      mix.seed = next.seed;
    if (pick[1])
      mix.step = next.step;
    if (pick[2])
      mix.shift = next.shift;
    return mix;
  endfunction

  // Weak pilots of both sets in one frame, so that each set finds its own pilots and the low bits of the
  // energies carry the shift into the word. The words of the picked mixes must all differ and none may carry,
  // and a frame that fails this is drawn again.
  function automatic void two_set_frame(input config_t cfg, input config_t next, input bit every_mix,
                                        input string what);
    result_t result;
    int picks [$];
    string words;
    logic [31:0] seen [$];
    bit apart;
    picks = every_mix ? '{0, 1, 2, 3, 4, 5, 6, 7} : '{0, 6, 7};
    for (int attempt = 0; attempt < 4; attempt++) begin
      stim.tone(cfg.seed, -0.9 + 1.8 * uniform(), bin_frequency(2.0 + 27.0 * uniform(), int'(cfg.step)), 15.0, 6.0);
      second.tone(next.seed, -0.9 + 1.8 * uniform(), bin_frequency(2.0 + 27.0 * uniform(), int'(next.step)), 15.0,
                  6.0);
      for (int j = 0; j < window_count; j++)
        for (int n = 0; n < sample_count; n++) begin
          stim.i[j][n] += second.i[j][n];
          stim.q[j][n] += second.q[j][n];
        end
      apart = 1'b1;
      words = "";
      seen.delete();
      foreach (picks[p]) begin
        result = stim.evaluate(mixed_set(cfg, next, picks[p]));
        if (result.overflow)
          fail($sformatf("bench stimulus: %s carries with mix %0d", what, picks[p]));
        foreach (seen[w])
          if (seen[w] == result.word)
            apart = 1'b0;
        seen.push_back(result.word);
        words = $sformatf("%s %0d:%08h", words, picks[p], result.word);
      end
      $display("%s: mix words%s", what, words);
      if (apart)
        return;
    end
    fail($sformatf("bench stimulus: no frame for %s separates the mixes", what));
  endfunction

  // Sends the COMMIT of next and returns so that a frame start presented at once is accepted lead_ns after
  // the edge that samples the COMMIT data byte
  task automatic commit_ahead(input config_t next, input real lead_ns);
    int sent;
    sent = commits;
    fork
      configure(next);
    join_none
    wait (commits != sent);
    while ($realtime + 1.5 * period_ns < next_time + lead_ns)
      @(negedge clk);
  endtask

  task automatic test_live_config();
    config_t cfg;
    config_t next;
    config_t swap;
    real leads [4];
    int starts;
    int words;
    longint first_window;
    cfg = make_config(40, 57, 3);
    next = make_config(41, 83, 15);
    apply(cfg);

    // A commit between the windows of a frame applies from the next frame
    two_set_frame(cfg, next, 1'b0, "commit after window 4");
    fork
      begin
        wait (stored == 5);
        configure(next);
      end
    join_none
    send_frame();

    // A commit while the last block of a frame runs, just after the next frame has started in the other
    // buffer. Both frames keep their set and the frame after them takes the new one.
    two_set_frame(next, cfg, 1'b0, "frame after the commit");
    send_frame(WINDOWS, CLOSE_SPACING, 0, 1'b1, 0, -1, NO_ACTION, WINDOW_CYCLES + 20);
    two_set_frame(next, cfg, 1'b0, "commit after the frame start");
    fork
      begin
        automatic int count = frame_starts;
        automatic int delivered = words_checked;
        wait (frame_starts != count);
        configure(cfg);
        if (words_checked != delivered)
          fail("bench schedule: the commit comes after the word of the frame in process");
      end
    join_none
    send_frame();
    two_set_frame(cfg, next, 1'b0, "frame after the commit");
    send_frame();

    // A frame start 120 to 200 ns after the COMMIT data byte may find the waiting set changed or not. The
    // leads put frame starts on both sides of the cycle in which the core takes the set.
    leads = '{125.0, 140.0, 150.0, 175.0};
    either_set = 1'b1;
    foreach (leads[l]) begin
      two_set_frame(cfg, next, 1'b1, $sformatf("frame start %0.0f ns after a commit", leads[l]));
      commit_ahead(next, leads[l]);
      send_frame();
      swap = cfg;
      cfg = next;
      next = swap;
    end
    either_set = 1'b0;
    drain(0);

    // Two frames stored back to back, so that the second waits for the blocks of the first, and a commit
    // after both. A train of frame starts then crosses the release of the first frame. The first start after
    // the release opens the freed buffer, which leaves the waiting frame in the older buffer until its first
    // block, and the next starts are refused. That block waits for the peak search and the clear, which
    // outlast the first word, so a train that starts while both words wait is early enough.
    for (int f = 0; f < 2; f++) begin
      two_set_frame(cfg, next, 1'b0, $sformatf("back-to-back frame %0d", f));
      send_frame(WINDOWS, WINDOW_CYCLES + 40);
      if (f == 0)
        first_window = window_end[0];
    end
    configure(next);
    while (cycle < first_window + WINDOWS * BLOCK_CYCLES - 400)
      @(negedge clk);
    if (expected.size() != 2)
      fail($sformatf("bench schedule: %0d words wait when the frame starts begin, not 2", expected.size()));
    words = words_checked;
    starts = frame_starts;
    while (words_checked == words && cycle < first_window + WINDOWS * BLOCK_CYCLES + DRAIN_CYCLES) begin
      other_buffer_live = 1'b1;
      put_sample($urandom_range(200) - 100, $urandom_range(200) - 100, 4'b0011);
    end
    $display("%0d frame starts up to the word of back-to-back frame 0", frame_starts - starts);
    for (int waited = 0; expected.size() != 0 && waited < 2 * WINDOWS * 2400; waited++)
      @(posedge clk);
  endtask

  task automatic test_output();
    config_t cfg;
    cfg = make_config(8, 57, 4);
    apply(cfg);

    // One word at the port and one waiting
    ready_mode = 2;
    corr_ready = 1'b0;
    for (int f = 0; f < 2; f++) begin
      random_frame(cfg, 400.0, 150.0);
      send_frame();
    end
    idle(DRAIN_CYCLES);
    if (corr_valid !== 1'b1)
      fail("no correction word waits at the port");
    corr_ready = 1'b1;
    drain(0);

    // A newer word replaces the waiting one
    corr_ready = 1'b0;
    for (int f = 0; f < 3; f++) begin
      random_frame(cfg, 400.0, 150.0);
      send_frame();
    end
    idle(DRAIN_CYCLES);
    if (expected.size() == 3)
      expected.delete(1);
    else
      fail($sformatf("%0d words expected while corr_ready was low", expected.size()));
    corr_ready = 1'b1;
    drain(0);

    // Random corr_ready
    ready_mode = 1;
    for (int f = 0; f < 2; f++) begin
      random_frame(cfg, 400.0, 150.0);
      send_frame(WINDOWS, CLOSE_SPACING + 37 * f);
    end
  endtask

  // ABANDONED FRAMES
  localparam int RELEASE_EDGE = 5;                    // after the abandoning frame start, with the blocks idle
  localparam int BLOCK_FREE_CYCLES = 2400;            // after the last sample of the window of a running block

  // Returns on the falling edge from which put_sample is accepted on the given edge
  task automatic wait_edge(input longint target);
    if (cycle > target - 2)
      fail($sformatf("bench schedule: edge %0d is already past at edge %0d", target, cycle));
    while (cycle < target - 2)
      @(negedge clk);
  endtask

  // The frame start that abandons the frame comes lead cycles after the last sample of its last window, when the
  // blocks of its earlier windows have ended. Its buffer is released on RELEASE_EDGE after that frame start, so a
  // frame start on that edge is refused and a whole frame that starts on the next edge gives a word.
  task automatic abandon_idle(input config_t cfg, input int windows, input int lead);
    longint last_sample;
    longint abandon_edge;
    int words;
    random_frame(cfg, 400.0, 150.0);
    send_frame(windows, CLOSE_SPACING, 0, 1'b1, 0, -1, NO_ACTION, WINDOW_CYCLES);
    last_sample = window_end[windows - 1];
    abandon_edge = last_sample + lead;
    wait_edge(abandon_edge);
    put_sample(0, 0, 4'b0011);
    $display("frame %0d abandoned at %0d of %0d windows, %0d cycles after the last sample", frame_starts - 1,
             windows, WINDOWS, cycle - last_sample);

    // Back to back, the refused frame start and then the frame that takes the released buffer
    random_frame(cfg, 400.0, 150.0);
    words = words_checked;
    wait_edge(abandon_edge + RELEASE_EDGE);
    @(negedge clk);
    s_axis_tdata = pack_sample(0, 0);
    s_axis_tuser = 4'b0011;
    s_axis_tvalid = 1'b1;
    other_buffer_live = 1'b1;
    @(posedge clk);
    send_frame();
    drain(0);
    if (words_checked != words + 1)
      fail($sformatf("abandoned at %0d windows: no word from the frame start on edge %0d, release not on edge %0d",
                     windows, RELEASE_EDGE + 1, RELEASE_EDGE));
    else
      $display("frame start on edge %0d after it refused, frame on edge %0d opened", RELEASE_EDGE, RELEASE_EDGE + 1);
  endtask

  task automatic test_abandon();
    config_t cfg;
    longint last_sample;
    int words;
    cfg = make_config(27, 57, 4);
    apply(cfg);

    // A frame start three cycles after the last sample leaves B0 one held read of that window's block in flight.
    // Five cycles after it A0 and A1 have issued all four, and one cycle later their block would start.
    abandon_idle(cfg, 5, 3);
    abandon_idle(cfg, 1, 5);

    // The block of the eleventh window runs when the frame is abandoned, and its buffer is held past the block
    random_frame(cfg, 400.0, 150.0);
    send_frame(WINDOWS - 1, CLOSE_SPACING, 0, 1'b1, 0, -1, NO_ACTION, WINDOW_CYCLES);
    last_sample = window_end[WINDOWS - 2];
    wait_edge(last_sample + BLOCK_CYCLES / 2);
    put_sample(0, 0, 4'b0011);
    $display("frame %0d abandoned at %0d of %0d windows, %0d cycles after the last sample", frame_starts - 1,
             WINDOWS - 1, WINDOWS, cycle - last_sample);
    wait_edge(last_sample + BLOCK_CYCLES);
    other_buffer_live = 1'b1;
    put_sample(0, 0, 4'b0011);
    random_frame(cfg, 400.0, 150.0);
    words = words_checked;
    wait_edge(last_sample + BLOCK_FREE_CYCLES);
    send_frame();
    drain(0);
    if (words_checked != words + 1)
      fail($sformatf("abandoned in a block: no word for the frame start %0d cycles after the last sample",
                     BLOCK_FREE_CYCLES));
    else
      $display("frame start %0d cycles after the last sample refused, frame %0d cycles after it opened", BLOCK_CYCLES,
               BLOCK_FREE_CYCLES);
  endtask

  task automatic test_registers();
    config_t cfg;
    config_t next;
    logic [7:0] value;

    // Reset values of every register, and packets for other nodes pass unchanged
    settle();
    status_expect = 8'h01;
    for (int r = 0; r < 16; r++)
      reg_read(r, value);
    for (int node = 0; node < 8; node++)
      if (node != 3) begin
        ring_packet({1'b1, 3'(node), 4'h0}, 8'hFF);
        ring_packet({1'b0, 3'(node), 4'h8}, 8'h3C);
      end
    reg_read(0, value);

    // Writes of every register, read back through the masks, then restored
    // Each register is read twice, so a read packet that disturbs a register shows on the second read
    for (int r = 0; r < 16; r++)
      if (r != 6)
        reg_write(r, 8'hFF);
    for (int r = 0; r < 32; r++)
      reg_read(r / 2, value);
    for (int r = 0; r < 16; r++)
      if (r != 6)
        reg_write(r, 8'h00);
    for (int r = 0; r < 16; r++)
      reg_read(r, value);

    // Back-to-back packets
    ring_busy = 1'b1;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b1, 3'd3, 4'h2};
    @(negedge ring_clk);
    ring_in_data = 8'h39;
    @(negedge ring_clk);
    ring_in_data = {1'b0, 3'd3, 4'h8};
    @(negedge ring_clk);
    ring_in_data = 8'h00;
    @(negedge ring_clk);
    ring_in_data = {1'b0, 3'd3, 4'h2};
    @(negedge ring_clk);
    ring_in_data = 8'h00;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_busy = 1'b0;
    status_expect = -1;

    // Each value and then its complement, so a write that lands late shows in one of the reads
    for (int r = 0; r < 6; r++) begin
      value = 8'($urandom);
      write_then_read(r, value);
      write_then_read(r, ~value);
    end

    cfg = make_config(4, 57, 4);
    apply(cfg);
    status_expect = 8'h03;
    reg_read(7, value);
    status_expect = -1;

    // Working registers without COMMIT do not reach the core
    next = make_config(13, 101, 6);
    reg_write(2, next.step);
    reg_write(1, {4'h0, next.shift});
    reg_write(3, next.seed[7:0]);
    reg_write(4, next.seed[15:8]);
    reg_write(5, {6'h00, next.seed[17:16]});
    settle();
    random_frame(cfg, 400.0, 150.0);
    send_frame();
    configure(cfg);
    settle();

    // A seed changed byte by byte with a frame start between the bytes
    next = make_config(14, 57, 4);
    reg_write(3, next.seed[7:0]);
    random_frame(cfg, 400.0, 150.0);
    fork
      begin
        wait (stream_window == 1);
        reg_write(4, next.seed[15:8]);
        wait (stream_window == 2);
        reg_write(5, {6'h00, next.seed[17:16]});
        reg_write(6, 8'h00);
      end
    join_none
    send_frame();
    random_frame(next, 400.0, 150.0);
    send_frame();
    drain(0);

    // A new seed and an early frame start after window 7
    cfg = next;
    next = make_config(15, 57, 4);
    random_frame(cfg, 400.0, 150.0);
    fork
      begin
        wait (stream_window == 2);
        configure(next);
      end
    join_none
    send_frame(7);
    for (int f = 0; f < 2; f++) begin
      random_frame(next, 400.0, 150.0);
      send_frame();
    end
    drain(0);

    // Disabled through the ring
    cfg = next;
    cfg.enable = 1'b0;
    apply(cfg);
    status_expect = 8'h01;
    reg_read(7, value);
    status_expect = -1;
    random_frame(cfg, 400.0, 150.0);
    send_frame();
  endtask

  task automatic test_datapath();
    config_t cfg;
    real bin;
    int carry_steps [8] = '{114, 71, 126, 116, 136, 142, 58, 116};
    real carry_bins [8] = '{25.3, 9.3, 1.3, 25.3, 1.0, 9.3, 25.3, 1.3};
    cfg = make_config(19, 57, 4);
    apply(cfg);

    // Delay index 15 of group 3 is the last pass of a block, and at the close spacing no block follows it
    // for about 200 cycles. Its sums cross the lanes and the energy unit while the symbol bus is idle.
    for (int f = 0; f < 3; f++) begin
      bin = 24.3 + 2.9 * f;
      stim.tone(cfg.seed, 0.875, bin_frequency(bin, 57), 700.0, 30.0);
      expect_peak(cfg, 15, $rtoi(bin), 1'b0, $sformatf("peak at delay +7 and bin %0d", $rtoi(bin)));
      send_frame();
    end
    drain(0);

    // Pilots near full scale give symbols of more than 1,024 in magnitude, which reach the top bits of the
    // rotation products. The peaks lie on the bins of lane 5.
    cfg = make_config(19, 57, 6);
    apply(cfg);
    for (int f = 0; f < 3; f++) begin
      bin = 13.3 + 8.0 * f;
      stim.tone(cfg.seed, -0.35 + 0.3 * f, bin_frequency(bin, 57), 1900.0, 0.0);
      expect_peak(cfg, -1, $rtoi(bin), 1'b0, $sformatf("strong pilots on bin %0d", $rtoi(bin)));
      send_frame();
    end

    // Lane 1 forms the phase step of its bins in a carry-save product and a prefix adder. With these steps,
    // and those of test=bins, its bins need every cell of that adder that can change the step.
    for (int f = 0; f < 8; f++) begin
      cfg = make_config(19, carry_steps[f], 4);
      apply(cfg);
      stim.tone(cfg.seed, 0.2 - 0.15 * f, bin_frequency(carry_bins[f], carry_steps[f]), 700.0, 30.0);
      expect_peak(cfg, -1, $rtoi(carry_bins[f]), 1'b0,
                  $sformatf("step %0d, peak on bin %0d", carry_steps[f], $rtoi(carry_bins[f])));
      send_frame();
    end
  endtask

  task automatic test_random();
    config_t cfg;
    int frames;
    frames = 4;
    for (int f = 0; f < frames; f++) begin
      cfg = make_config($urandom_range(2000), $urandom_range(1, 255), $urandom_range(8));
      apply(cfg);
      ready_mode = $urandom_range(1);
      random_frame(cfg, 100.0 + 600.0 * uniform(), 400.0 * uniform());
      // The next frame may start while this one's last block still runs
      send_frame(WINDOWS, CLOSE_SPACING + 2 * $urandom_range(800), 0, 1'b1, $urandom_range(4095), -1, NO_ACTION,
                 WINDOW_CYCLES + 2 * $urandom_range(1000));
    end
  endtask

  // RUN
  // Each test runs in an initial process of its own, so that the simulator compiles each test apart. With every
  // test in one process, the compiler spent six minutes on that one function.
  bit test_started = 1'b0;
  bit test_finished = 1'b0;

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("test %s, clk period %0.2f ns", test_name, period_ns);

    if (gold_seed(0) != SEED_DEFAULT || y_initial_check() != Y_START)
      fail("scrambler constants disagree with the Gold code definition");

    watchdog_ns = 12.0e6;
    start_up();

    case (test_name)
      "workload",
      "core_reset",
      "ring_reset",
      "ring_edges",
      "abandon",
      "control",
      "marks",
      "bins",
      "datapath",
      "edges",
      "live_config",
      "output",
      "registers",
      "random": begin
        test_started = 1'b1;
        wait (test_finished);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    ready_mode = 0;
    drain();
    $display("%0d frame starts, %0d frames complete, %0d abandoned, %0d refused, %0d words checked, %0d register commits",
             frame_starts, frames_completed, frames_abandoned, frames_refused, words_checked, commits);
    finish_run();
  end

  // TESTS
  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ring_reset") begin
      test_ring_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ring_edges") begin
      test_ring_edges();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "abandon") begin
      test_abandon();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "control") begin
      test_control();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "marks") begin
      test_marks();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "bins") begin
      test_bins();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "datapath") begin
      test_datapath();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "edges") begin
      test_edges();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "live_config") begin
      test_live_config();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "output") begin
      test_output();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "registers") begin
      test_registers();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "random") begin
      test_random();
      test_finished = 1'b1;
    end
  end

endmodule
