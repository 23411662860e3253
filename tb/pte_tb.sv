module pte_tb;
  import pte_model_pkg::*;

  localparam int LANES = 8;
  localparam int NORMAL_SPACING = 5904;               // 1476 symbols at two samples a symbol, one sample every 2 cycles
  localparam int CLOSE_SPACING = 2500;
  localparam int WINDOW_CYCLES = 2 * WINDOW_SAMPLES;
  localparam real SETTLE_NS = 2000.0;                 // a committed set has reached the core
  localparam real EARLY_NS = 20.0;                    // a set sent this recently cannot have reached the core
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
  // schedule keeps frame starts clear of that and any that is not counts as a bench error.
  logic [7:0] work [16];
  config_t held;
  config_t core_set;
  config_t next_set;
  bit next_pending = 1'b0;
  real next_time = 0.0;
  bit ring_forced = 1'b0;
  int commits = 0;
  int register_writes = 0;
  int status_expect = -1;                             // -1: only the zero bits of STATUS are checked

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

  function automatic void send_set(input config_t cfg);
    next_set = cfg;
    next_pending = 1'b1;
    next_time = $realtime;
  endfunction

  function automatic config_t set_at_frame_start();
    config_t cfg;
    real age;
    if (next_pending) begin
      age = $realtime - next_time;
      if (age >= SETTLE_NS) begin
        core_set = next_set;
        next_pending = 1'b0;
      end else if (age > EARLY_NS && (next_set.enable || core_set.enable) && next_set != core_set) begin
        fail($sformatf("bench schedule: frame start %0.1f ns after a register set was sent", age));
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

  always @(negedge ring_rst_n) begin
    if (frame_open && stored == WINDOWS && expected.size() != 0)
      fail("bench schedule: ring reset while a completed frame is still being processed");
    if (frame_open && stored < WINDOWS)
      frames_abandoned++;
    frame_open = 1'b0;
    in_window = 1'b0;
    ring_forced = 1'b1;
    core_set.enable = 1'b0;
    next_pending = 1'b0;
    reset_registers();
  end

  always @(posedge ring_rst_n) begin
    ring_forced = 1'b0;
    send_set(held);
  end

  always @(posedge clk) begin
    cycle++;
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
      send_set(held);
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

  // The first ring packet after a ring reset may meet the node's reset synchronizer, so it may be lost
  // whole, forwarded whole, or have only its data byte forwarded as a one-byte packet.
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
    if (!(ring_log.size() == 0 || (ring_log.size() == 1 && ring_log[0] == 8'h00) ||
          (ring_log.size() == 2 && ring_log[0] == {1'b0, 3'd3, 4'h8} && ring_log[1] == 8'hD7)))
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

  task automatic test_ring_reset();
    config_t cfg;
    logic [7:0] value;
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
      "workload": test_workload();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "marks": test_marks();
      "edges": test_edges();
      "output": test_output();
      "registers": test_registers();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    ready_mode = 0;
    drain();
    $display("%0d frame starts, %0d frames complete, %0d abandoned, %0d refused, %0d words checked, %0d register commits",
             frame_starts, frames_completed, frames_abandoned, frames_refused, words_checked, commits);
    finish_run();
  end

endmodule
