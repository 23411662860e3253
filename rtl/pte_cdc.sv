// Configuration and status crossings between the ring and core clock domains.
module pte_cdc (
  // ring side
  input  logic        ring_clk,
  // The ring reset is also sampled as a level by the core, so it is flopped both ways.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        ring_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        commit,
  input  logic        held_enable,
  input  logic [3:0]  held_shift,
  input  logic [7:0]  held_step,
  input  logic [17:0] held_seed,
  output logic        status_core_ready,
  output logic        status_core_enabled,
  // core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_enabled,
  output logic        ring_in_reset,
  output logic        wait_enable,
  output logic [3:0]  wait_shift,
  output logic [7:0]  wait_step,
  output logic [17:0] wait_seed
);

  localparam logic [3:0] DEFAULT_SHIFT = 4'd4;
  localparam logic [7:0] DEFAULT_STEP = 8'd57;
  localparam logic [17:0] DEFAULT_SEED = 18'h35B09;

  logic        request;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        pending;
  logic        cfg_needed;
  logic        cfg_needed_sync;
  logic        start;
  logic        send_enable;
  logic [3:0]  send_shift;
  logic [7:0]  send_step;
  logic [17:0] send_seed;
  logic        ring_ready_sync;
  logic        capture;
  logic        core_ready;
  logic        core_enabled;

  // RING SIDE SENDER
  assign start = (pending || cfg_needed_sync) && !request && !acknowledge_sync;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      pending <= 1'b1;
      request <= 1'b0;
    end else begin
      if (commit) begin
        pending <= 1'b1;
      end else if (start) begin
        pending <= 1'b0;
      end
      if (start) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      send_enable <= 1'b0;
      send_shift <= DEFAULT_SHIFT;
      send_step <= DEFAULT_STEP;
      send_seed <= DEFAULT_SEED;
    end else if (start) begin
      send_enable <= held_enable;
      send_shift <= held_shift;
      send_step <= held_step;
      send_seed <= held_seed;
    end
  end

  // The acknowledge synchronizer resets to 1 so that after a ring reset the sender waits for the
  // core to see the request low before it starts the next transfer.
  pte_sync #(.RESET_VALUE(1'b1)) u_sync_acknowledge (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  pte_sync u_sync_cfg_needed (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (cfg_needed),
    .q     (cfg_needed_sync)
  );

  // STATUS INTO RING DOMAIN
  pte_sync u_sync_core_ready (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_ready),
    .q     (status_core_ready)
  );

  pte_sync u_sync_core_enabled (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_enabled),
    .q     (status_core_enabled)
  );

  // CORE SIDE RECEIVER
  pte_sync u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  pte_sync u_sync_ring_ready (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_rst_n),
    .q     (ring_ready_sync)
  );

  assign ring_in_reset = !ring_ready_sync;
  assign capture = request_sync && !acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      cfg_needed <= 1'b1;
      core_ready <= 1'b0;
      core_enabled <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      if (capture) begin
        cfg_needed <= 1'b0;
      end
      core_ready <= 1'b1;
      core_enabled <= frame_enabled || wait_enable;
    end
  end

  // WAITING SET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_enable <= 1'b0;
      wait_shift <= DEFAULT_SHIFT;
      wait_step <= DEFAULT_STEP;
      wait_seed <= DEFAULT_SEED;
    end else begin
      if (ring_in_reset) begin
        wait_enable <= 1'b0;
      end else if (capture) begin
        wait_enable <= send_enable;
      end
      if (capture) begin
        wait_shift <= send_shift;
        wait_step <= send_step;
        wait_seed <= send_seed;
      end
    end
  end

endmodule
