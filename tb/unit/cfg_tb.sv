// Configuration ring and core copy testbench
`timescale 1ps/1fs

module cfg_tb;

  localparam int BITS = 1968;
  localparam int QUANT_BITS = 96;
  localparam int ENCODER_BITS = BITS - QUANT_BITS;
  localparam int CORE_HALF_PS = 357;
  localparam int RING_HALF_PS = 5000;
  localparam int CORE_RESET_PS = 30000;
  localparam int RING_RESET_PS = 40000;
  localparam int RANDOM_RUN_PS = 300000000;
  localparam int MAX_IN_FLIGHT = 20;

  // Stimulus
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic ring_sin = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic group_valid = 1'b0;
  logic group_first = 1'b0;
  logic encode_start = 1'b0;

  // Design outputs
  wire                    core_rst;
  wire                    core_rst_early;
  wire                    ring_rst;
  wire                    ring_rst_early;
  wire                    ring_sout;
  wire                    ring_busy;
  wire                    ring_request;
  wire                    core_acknowledge;
  wire [BITS-1:0]         ring_fields;
  wire [15:0]             origin_x;
  wire [15:0]             origin_y;
  wire [15:0]             origin_z;
  wire [15:0]             recip_x;
  wire [15:0]             recip_y;
  wire [15:0]             recip_z;
  wire [1279:0]           weight;
  wire [255:0]            bias;
  wire [255:0]            scale;
  wire [79:0]             shift;
  wire [QUANT_BITS-1:0]   quantizer_copy;
  wire [ENCODER_BITS-1:0] encoder_copy;

  assign quantizer_copy = {recip_z, recip_y, recip_x, origin_z, origin_y, origin_x};
  assign encoder_copy = {shift, scale, bias, weight};

  reset_sync #(
    .COPIES (1)
  ) core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_early (core_rst_early),
    .rst       (core_rst)
  );

  reset_sync #(
    .COPIES (1)
  ) ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .rst_early (ring_rst_early),
    .rst       (ring_rst)
  );

  cfg_ring ring (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .ring_rst_early   (ring_rst_early),
    .scan_en          (scan_en),
    .ring_sin         (ring_sin),
    .ring_shift       (ring_shift),
    .ring_update      (ring_update),
    .ring_sout        (ring_sout),
    .ring_busy        (ring_busy),
    .ring_fields      (ring_fields),
    .ring_request     (ring_request),
    .core_acknowledge (core_acknowledge)
  );

  cfg_core core (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .ring_fields      (ring_fields),
    .ring_request     (ring_request),
    .core_acknowledge (core_acknowledge),
    .group_valid      (group_valid),
    .group_first      (group_first),
    .encode_start     (encode_start),
    .origin_x         (origin_x),
    .origin_y         (origin_y),
    .origin_z         (origin_z),
    .recip_x          (recip_x),
    .recip_y          (recip_y),
    .recip_z          (recip_z),
    .weight           (weight),
    .bias             (bias),
    .scale            (scale),
    .shift            (shift)
  );

  // Clocks
  // The ring clock runs at a half-picosecond offset, so its edges never meet
  // the core clock's and every crossing is sampled the same way in the model.
  int  seed = 1;
  real ring_phase_ps = 0.5;
  bit  phase_chosen = 1'b0;

  initial begin
    forever #(CORE_HALF_PS) clk = ~clk;
  end

  initial begin
    wait (phase_chosen);
    #(ring_phase_ps);
    forever #(RING_HALF_PS) ring_clk = ~ring_clk;
  end

  // Error reporting
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t ps: %s", $time, message);
    end
  endtask

  // Reference model of the ring
  bit             checking = 1'b0;
  logic [2:0]     ring_pin_history = 3'b111;
  logic [1:0]     acknowledge_history = 2'b00;
  logic [BITS-1:0] model_ring = '0;
  logic           model_sout = 1'b0;
  logic           model_busy = 1'b0;
  logic           model_request = 1'b0;
  logic [BITS-1:0] accepted_config = '0;
  int             accepts = 0;
  int             ignored_while_busy = 0;

  always @(posedge ring_clk) begin
    logic late;
    logic early;
    logic acknowledge_seen;
    logic take_shift;
    logic take_update;

    late = ring_pin_history[2];
    early = ring_pin_history[1];
    acknowledge_seen = acknowledge_history[1];
    ring_pin_history <= {ring_pin_history[1:0], ~ring_rst_n};
    acknowledge_history <= {acknowledge_history[0], core_acknowledge};

    take_shift = ring_shift && !model_busy && !late && !early;
    take_update = ring_update && !model_busy && !late && !early;
    if (model_busy && (ring_shift || ring_update)) begin
      ignored_while_busy++;
    end

    if (late) begin
      model_ring = '0;
      model_sout = 1'b0;
    end else if (take_shift) begin
      model_sout = model_ring[0];
      model_ring = {ring_sin, model_ring[BITS-1:1]};
    end

    if (early) begin
      model_request = 1'b0;
      model_busy = 1'b0;
    end else if (take_update) begin
      model_request = 1'b1;
      model_busy = 1'b1;
      accepted_config = model_ring;
      accepts++;
    end else begin
      if (!model_request && !acknowledge_seen) begin
        model_busy = 1'b0;
      end
      if (acknowledge_seen) begin
        model_request = 1'b0;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      if (ring_rst !== ring_pin_history[2] || ring_rst_early !== ring_pin_history[1]) begin
        fail("ring reset is not three and two edges behind the pin");
      end
      if (ring_fields !== model_ring) begin
        fail("ring fields differ from the model");
      end
      if (ring_sout !== model_sout) begin
        fail($sformatf("ring_sout %b, expected %b", ring_sout, model_sout));
      end
      if (ring_busy !== model_busy) begin
        fail($sformatf("ring_busy %b, expected %b", ring_busy, model_busy));
      end
      if (ring_request !== model_request) begin
        fail($sformatf("ring_request %b, expected %b", ring_request, model_request));
      end
      if (ring_request && !ring_busy) begin
        fail("request high while ring_busy is low");
      end
    end
  end

  // Reference model of the core copy
  logic [2:0]              core_pin_history = 3'b111;
  logic [1:0]              request_history = 2'b00;
  logic                    model_acknowledge = 1'b0;
  logic                    model_pending = 1'b0;
  int                      model_first_index = 0;
  int                      model_encode_index = 0;
  int                      model_noted = 0;
  logic [QUANT_BITS-1:0]   model_quant = '0;
  logic [ENCODER_BITS-1:0] model_holding = '0;
  logic [ENCODER_BITS-1:0] model_encoder = '0;
  int                      serves = 0;
  int                      loads = 0;

  always @(posedge clk) begin
    logic reset_now;
    logic request_now;
    logic sector_first;
    logic serve;
    logic load;

    reset_now = core_pin_history[2];
    request_now = request_history[1];
    core_pin_history <= {core_pin_history[1:0], ~rst_n};
    request_history <= {request_history[0], ring_request};
    sector_first = group_valid && group_first;

    if (reset_now) begin
      model_acknowledge = 1'b0;
      model_pending = 1'b0;
      model_first_index = 0;
      model_encode_index = 0;
      model_quant = '0;
      model_holding = '0;
      model_encoder = '0;
    end else begin
      serve = sector_first && request_now && !model_acknowledge && !model_pending;
      load = encode_start && model_pending && model_encode_index == model_noted;

      if (serve) begin
        if (checking && ring_fields !== accepted_config) begin
          fail("ring fields at the copy differ from the accepted update");
        end
        model_quant = accepted_config[QUANT_BITS-1:0];
        model_holding = accepted_config[BITS-1:QUANT_BITS];
        model_noted = model_first_index;
        model_pending = 1'b1;
        model_acknowledge = 1'b1;
        serves++;
      end else if (!request_now) begin
        model_acknowledge = 1'b0;
      end

      if (load) begin
        model_encoder = model_holding;
        model_pending = 1'b0;
        loads++;
      end

      if (sector_first) begin
        model_first_index++;
      end
      if (encode_start) begin
        model_encode_index++;
      end
    end
  end

  always @(negedge clk) begin
    if (checking) begin
      if (core_rst !== core_pin_history[2] || core_rst_early !== core_pin_history[1]) begin
        fail("core reset is not three and two edges behind the pin");
      end
      if (core_acknowledge !== model_acknowledge) begin
        fail($sformatf("core_acknowledge %b, expected %b", core_acknowledge, model_acknowledge));
      end
      if (quantizer_copy !== model_quant) begin
        fail("quantizer copy differs from the model");
      end
      if (encoder_copy !== model_encoder) begin
        fail("encoder copy differs from the model");
      end
    end
  end

  // Ring stimulus
  task automatic ring_drive(input logic shift_bit, input logic data_bit, input logic update_bit);
    @(negedge ring_clk);
    ring_shift = shift_bit;
    ring_sin = data_bit;
    ring_update = update_bit;
  endtask

  task automatic ring_idle(input int cycles);
    ring_drive(1'b0, 1'b0, 1'b0);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // Shift a whole configuration in, collecting what comes out
  task automatic shift_config(input logic [BITS-1:0] config_in, output logic [BITS-1:0] config_out,
                              input logic update_on_last);
    for (int bit_index = 0; bit_index < BITS; bit_index++) begin
      ring_drive(1'b1, config_in[bit_index], update_on_last && bit_index == BITS - 1);
      @(posedge ring_clk);
      #1;
      config_out[bit_index] = ring_sout;
    end
    ring_drive(1'b0, 1'b0, 1'b0);
  endtask

  task automatic request_update();
    ring_drive(1'b0, 1'b0, 1'b1);
    ring_drive(1'b0, 1'b0, 1'b0);
  endtask

  function automatic logic [BITS-1:0] random_config();
    logic [BITS-1:0] value;
    for (int word = 0; word < (BITS + 31) / 32; word++) begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if (32 * word + bit_index < BITS) begin
          value[32 * word + bit_index] = $urandom_range(0, 1);
        end
      end
    end
    return value;
  endfunction

  // Core stimulus
  bit random_core_traffic = 1'b0;

  task automatic core_pulse(input logic first_bit, input logic encode_bit);
    @(negedge clk);
    group_valid = first_bit;
    group_first = first_bit;
    encode_start = encode_bit;
    @(negedge clk);
    group_valid = 1'b0;
    group_first = 1'b0;
    encode_start = 1'b0;
  endtask

  task automatic core_idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Issue encoder starts until the served sector has loaded its copy
  task automatic encode_until_loaded();
    int guard;
    guard = 0;
    while (model_pending && guard < 24) begin
      core_pulse(1'b0, 1'b1);
      core_idle(2);
      guard++;
    end
    if (model_pending) begin
      fail("encoder copy never loaded");
    end
  endtask

  // At most 20 sectors lie between the quantizer and the encoder start, as in
  // the block, but a sector may start on the encoder right after its first
  // group.
  always @(negedge clk) begin
    if (random_core_traffic) begin
      int outstanding;
      outstanding = model_first_index - model_encode_index;
      group_valid = $urandom_range(0, 99) < 3;
      group_first = $urandom_range(0, 99) < 30;
      if (group_valid && group_first && outstanding >= MAX_IN_FLIGHT) begin
        group_first = 1'b0;
      end
      encode_start = outstanding > 0 && $urandom_range(0, 999) < 8;
    end
  end

  // Resets
  // Every pin change lies a quarter picosecond off the clock grid, so it
  // never meets an edge of either clock.
  int core_resets = 0;
  int ring_resets = 0;

  task automatic core_reset_pin(input int length_ps);
    core_resets++;
    @(negedge clk);
    #(0.25);
    rst_n = 1'b0;
    #(length_ps);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pin(input int length_ps);
    ring_resets++;
    @(negedge clk);
    #(0.25);
    ring_rst_n = 1'b0;
    #(length_ps);
    ring_rst_n = 1'b1;
  endtask

  // Wait for the first core edge after the reset has ended
  task automatic core_wait_reset_end();
    repeat (3) @(posedge clk);
  endtask

  // Directed checks
  task automatic expect_copies(input logic [BITS-1:0] quant_source, input logic [BITS-1:0] encoder_source,
                               input string where);
    if (quantizer_copy !== quant_source[QUANT_BITS-1:0]) begin
      fail({where, ": quantizer copy wrong"});
    end
    if (encoder_copy !== encoder_source[BITS-1:QUANT_BITS]) begin
      fail({where, ": encoder copy wrong"});
    end
  endtask

  task automatic wait_not_busy(input string where);
    int guard;
    guard = 0;
    while (ring_busy && guard < 40) begin
      @(posedge ring_clk);
      guard++;
    end
    if (ring_busy) begin
      fail({where, ": ring_busy never fell"});
    end
  endtask

  // Start every sector still queued for the encoder, as the block does
  task automatic encode_queued();
    while (model_first_index > model_encode_index) begin
      core_pulse(1'b0, 1'b1);
    end
  endtask

  // Serve and load whatever update is still open
  task automatic settle_update(input string where);
    ring_idle(4);
    core_idle(4);
    for (int attempt = 0; attempt < 4 && (ring_busy || model_pending); attempt++) begin
      ring_idle(3);
      core_pulse(1'b1, 1'b0);
      core_idle(4);
      encode_until_loaded();
    end
    encode_queued();
    wait_not_busy(where);
  endtask

  // Random traffic with resets at random offsets
  task automatic random_run();
    bit running;
    running = 1'b1;
    random_core_traffic = 1'b1;
    fork
      begin
        #(RANDOM_RUN_PS);
        running = 1'b0;
      end
      begin
        while (running) begin
          ring_drive($urandom_range(0, 99) < 60, $urandom_range(0, 1), $urandom_range(0, 99) < 4);
        end
        ring_drive(1'b0, 1'b0, 1'b0);
      end
      begin
        while (running) begin
          int choice;
          int core_length;
          int ring_length;
          #($urandom_range(2000000, 15000000));
          choice = $urandom_range(0, 2);
          core_length = $urandom_range(0, 3) == 0 ? CORE_RESET_PS : CORE_RESET_PS + $urandom_range(0, CORE_RESET_PS);
          ring_length = $urandom_range(0, 3) == 0 ? RING_RESET_PS : RING_RESET_PS + $urandom_range(0, RING_RESET_PS);
          if (choice == 0) begin
            core_reset_pin(core_length);
          end else if (choice == 1) begin
            ring_reset_pin(ring_length);
          end else begin
            fork
              core_reset_pin(core_length);
              ring_reset_pin(ring_length);
            join
          end
        end
      end
    join
    random_core_traffic = 1'b0;
    group_valid = 1'b0;
    group_first = 1'b0;
    encode_start = 1'b0;
  endtask

  // Watchdog
  initial begin
    #(RANDOM_RUN_PS + 400000000);
    $display("UNIT FAIL watchdog");
    $finish;
  end

  // Sequence
  logic [BITS-1:0] config_a;
  logic [BITS-1:0] config_b;
  logic [BITS-1:0] config_c;
  logic [BITS-1:0] config_d;
  logic [BITS-1:0] config_e;
  logic [BITS-1:0] config_f;
  int              loads_before;
  logic [BITS-1:0] shifted_out;
  logic [BITS-1:0] zeros;
  int              sweep_serves;
  int              sweep_lost;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    ring_phase_ps = $urandom_range(0, 9999) + 0.5;
    phase_chosen = 1'b1;
    zeros = '0;
    $display("cfg_tb: seed %0d, ring clock phase %.1f ps", seed, ring_phase_ps);

    // Leave both resets
    #(60000);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_idle(4);
    checking = 1'b1;
    ring_idle(4);
    expect_copies(zeros, zeros, "after reset");

    // Break the core's bound on purpose, which its assertion must stop
    if ($test$plusargs("break_bound")) begin
      $display("cfg_tb: %0d sectors queued for the encoder, one more than the bound", MAX_IN_FLIGHT + 1);
      for (int sector = 0; sector <= MAX_IN_FLIGHT; sector++) begin
        core_pulse(1'b1, 1'b0);
      end
      core_idle(4);
      $display("UNIT FAIL the core took %0d queued sectors", MAX_IN_FLIGHT + 1);
      $finish;
    end

    // Shift in and read back
    $display("cfg_tb: shift in and read back");
    config_a = random_config();
    config_b = random_config();
    config_b[BITS-1] = 1'b1;
    shift_config(config_a, shifted_out, 1'b0);
    if (ring_fields !== config_a) begin
      fail("ring does not hold the shifted configuration");
    end
    core_pulse(1'b1, 1'b0);
    core_pulse(1'b1, 1'b0);
    shift_config(config_b, shifted_out, 1'b1);
    if (shifted_out !== config_a) begin
      fail("ring_sout did not return the configuration in order");
    end

    // Update applied at the sector boundary and the matching encoder start
    $display("cfg_tb: update during traffic");
    if (!ring_busy) begin
      fail("ring_busy did not rise after the update");
    end
    for (int cycle = 0; cycle < 6; cycle++) begin
      ring_drive($urandom_range(0, 1), $urandom_range(0, 1), $urandom_range(0, 1));
    end
    ring_drive(1'b0, 1'b0, 1'b0);
    core_pulse(1'b0, 1'b0);
    expect_copies(zeros, zeros, "before the sector boundary");
    core_pulse(1'b1, 1'b0);
    core_idle(2);
    expect_copies(config_b, zeros, "after the sector boundary");
    core_pulse(1'b0, 1'b1);
    core_pulse(1'b0, 1'b1);
    core_idle(2);
    expect_copies(config_b, zeros, "after earlier sectors' encoder starts");
    core_pulse(1'b0, 1'b1);
    core_idle(2);
    expect_copies(config_b, config_b, "after the sector's encoder start");
    wait_not_busy("update");
    if (ring_fields !== config_b) begin
      fail("shifts while busy changed the ring");
    end

    // Ring reset before the copy
    $display("cfg_tb: ring reset before the copy");
    config_c = random_config();
    shift_config(config_c, shifted_out, 1'b1);
    ring_idle(4);
    if (ring_sout !== 1'b1) begin
      fail("ring_sout does not show the last bit shifted out");
    end
    ring_reset_pin(RING_RESET_PS);
    ring_idle(4);
    core_pulse(1'b1, 1'b0);
    core_idle(4);
    core_pulse(1'b0, 1'b1);
    core_idle(4);
    expect_copies(config_b, config_b, "after a ring reset before the copy");
    if (ring_fields !== zeros || ring_busy) begin
      fail("ring not cleared by its reset");
    end

    // Ring reset after the first copy
    $display("cfg_tb: ring reset after the first copy");
    config_d = random_config();
    shift_config(config_d, shifted_out, 1'b1);
    ring_idle(3);
    core_pulse(1'b1, 1'b0);
    core_idle(2);
    expect_copies(config_d, config_b, "after the first copy");
    ring_reset_pin(RING_RESET_PS);
    ring_idle(4);
    encode_until_loaded();
    expect_copies(config_d, config_d, "after a ring reset between the copies");

    // Core reset, then a pending request served in the first cycle after it
    $display("cfg_tb: core reset with a pending request");
    config_e = random_config();
    shift_config(config_e, shifted_out, 1'b1);
    ring_idle(3);
    fork
      core_reset_pin(CORE_RESET_PS);
      begin
        core_idle(8);
        @(negedge clk);
        expect_copies(zeros, zeros, "during a core reset");
      end
    join
    core_wait_reset_end();
    @(negedge clk);
    group_valid = 1'b1;
    group_first = 1'b1;
    @(negedge clk);
    group_valid = 1'b0;
    group_first = 1'b0;
    encode_start = 1'b1;
    #1;
    expect_copies(config_e, zeros, "first sector after a core reset");
    @(negedge clk);
    encode_start = 1'b0;
    #1;
    expect_copies(config_e, config_e, "encoder start in the next cycle");
    wait_not_busy("update after core reset");

    // Update accepted in the first ring cycle after a ring reset
    $display("cfg_tb: update right after a ring reset");
    ring_reset_pin(RING_RESET_PS);
    repeat (3) @(posedge ring_clk);
    ring_drive(1'b1, 1'b1, 1'b1);
    ring_drive(1'b0, 1'b0, 1'b0);
    if (!ring_busy) begin
      fail("update in the first cycle after a ring reset was not accepted");
    end
    ring_idle(3);
    core_pulse(1'b1, 1'b0);
    encode_until_loaded();
    wait_not_busy("update after ring reset");

    // Ring reset swept across the copy
    $display("cfg_tb: ring reset at each core cycle around the copy");
    sweep_serves = serves;
    for (int offset = 16; offset < 64; offset++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        ring_drive(1'b1, $urandom_range(0, 1), bit_index == 7);
      end
      ring_idle(3);
      fork
        ring_reset_pin(RING_RESET_PS);
        begin
          core_idle(offset);
          core_pulse(1'b1, 1'b0);
        end
      join
      settle_update("ring reset sweep");
    end
    $display("cfg_tb: %0d of 48 updates served across the ring reset sweep", serves - sweep_serves);

    // Core reset swept across the copy
    $display("cfg_tb: core reset at each core cycle around the copy");
    sweep_lost = 0;
    for (int offset = 0; offset < 24; offset++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        ring_drive(1'b1, $urandom_range(0, 1), bit_index == 7);
      end
      ring_idle(3);
      fork
        core_reset_pin(CORE_RESET_PS);
        begin
          core_idle(offset);
          core_pulse(1'b1, 1'b0);
        end
      join
      core_wait_reset_end();
      settle_update("core reset sweep");
      if ({encoder_copy, quantizer_copy} != ring_fields) begin
        sweep_lost++;
      end
    end
    $display("cfg_tb: %0d of 24 updates lost to a core reset after the ring saw the acknowledge", sweep_lost);

    // Serve an update behind the most sectors that the block can queue, so
    // that a short sector count would load the encoder copy too early
    $display("cfg_tb: update served behind %0d sectors queued for the encoder", MAX_IN_FLIGHT - 1);
    encode_queued();
    for (int sector = 0; sector < MAX_IN_FLIGHT - 1; sector++) begin
      core_pulse(1'b1, 1'b0);
    end
    config_f = random_config();
    shift_config(config_f, shifted_out, 1'b1);
    ring_idle(3);
    core_pulse(1'b1, 1'b0);
    core_idle(2);
    loads_before = loads;
    for (int sector = 0; sector < MAX_IN_FLIGHT - 1; sector++) begin
      core_pulse(1'b0, 1'b1);
    end
    if (loads != loads_before || !model_pending) begin
      fail("encoder copy loaded before the served sector started");
    end
    core_pulse(1'b0, 1'b1);
    core_idle(2);
    expect_copies(config_f, config_f, "encoder start of the sector served behind the queue");
    wait_not_busy("update behind queued sectors");

    // Random traffic
    $display("cfg_tb: random traffic with resets at random offsets");
    random_run();
    settle_update("random run");
    $display("cfg_tb: %0d updates accepted, %0d served, %0d encoder loads, %0d controls ignored while busy",
             accepts, serves, loads, ignored_while_busy);
    $display("cfg_tb: %0d core resets, %0d ring resets", core_resets, ring_resets);
    if (serves < 5 || loads < 3) begin
      fail("random run served too few updates");
    end

    // Final update after the random run
    $display("cfg_tb: final update");
    config_a = random_config();
    shift_config(config_a, shifted_out, 1'b1);
    ring_idle(3);
    core_pulse(1'b1, 1'b0);
    core_idle(2);
    encode_until_loaded();
    expect_copies(config_a, config_a, "final update");
    wait_not_busy("final update");

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
