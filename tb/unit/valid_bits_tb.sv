// Valid bits unit testbench
`timescale 1ns/1ps

module valid_bits_tb;

  parameter LANES = 2;
  parameter SECTORS = 40;

  reg clk = 1'b0;
  reg rst = 1'b1;
  always #0.357 clk = ~clk;

  reg  [7:0]          clear = 8'd0;
  reg  [LANES-1:0]    set_valid = '0;
  reg  [10*LANES-1:0] set_slot = '0;
  reg  [10*LANES-1:0] lookup_slot = '0;
  wire [LANES-1:0]    lookup_bit;

  hash_valid_bits #(.LANES(LANES)) dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .clear       (clear),
    .set_valid   (set_valid),
    .set_slot    (set_slot),
    .lookup_slot (lookup_slot),
    .lookup_bit  (lookup_bit)
  );

  bit [1023:0] expected = '0;
  int          errors = 0;
  int          cycle = 0;
  int          inserts = 0;
  int          lookups = 0;
  int          closes = 0;
  int          resets = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Follow the bits in the model at every edge, from the inputs that the edge samples
  always @(posedge clk) begin
    bit [1023:0] mask;
    bit [1023:0] wipe;
    cycle++;
    mask = '0;
    wipe = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (set_valid[lane]) mask[set_slot[10*lane +: 10]] = 1'b1;
    end
    for (int copy = 0; copy < 8; copy++) begin
      if (clear[copy]) wipe[128*copy +: 128] = '1;
    end
    if (rst) expected = '0;
    else expected = ~wipe & (expected | mask);
  end

  // Compare the whole register and the lookup ports before the next edge
  always @(negedge clk) begin
    if (dut.valid !== expected) begin
      for (int slot = 0; slot < 1024; slot++) begin
        if (dut.valid[slot] !== expected[slot]) begin
          fail($sformatf("slot %0d is %b, expected %b", slot, dut.valid[slot], expected[slot]));
          break;
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lookup_bit[lane] !== expected[lookup_slot[10*lane +: 10]])
        fail($sformatf("lane %0d lookup of slot %0d gave %b", lane, lookup_slot[10*lane +: 10], lookup_bit[lane]));
      lookups++;
    end
  end

  // Drive one cycle of inserts at the falling edge, each lane with the given chance in percent
  task automatic insert_cycle(input int percent);
    @(negedge clk);
    #0.01;
    clear = 8'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      set_valid[lane] = $urandom_range(0, 99) < percent;
      set_slot[10*lane +: 10] = 10'($urandom_range(0, 1023));
      lookup_slot[10*lane +: 10] = 10'($urandom_range(0, 1023));
      if (set_valid[lane]) inserts++;
    end
  endtask

  task automatic idle_cycle();
    @(negedge clk);
    #0.01;
    set_valid = '0;
    clear = 8'd0;
  endtask

  // Close the sector as the hash unit does, with every clear copy in one cycle
  task automatic close_sector(input bit with_inserts);
    @(negedge clk);
    #0.01;
    clear = 8'hff;
    for (int lane = 0; lane < LANES; lane++) begin
      set_valid[lane] = with_inserts;
      set_slot[10*lane +: 10] = 10'($urandom_range(0, 1023));
    end
    closes++;
    idle_cycle();
    if (dut.valid !== '0) fail($sformatf("%0d bits still set after the close", $countones(dut.valid)));
  endtask

  // Read every slot through the lookup ports
  task automatic sweep_lookups();
    for (int base = 0; base < 1024; base += LANES) begin
      @(negedge clk);
      #0.01;
      set_valid = '0;
      clear = 8'd0;
      for (int lane = 0; lane < LANES; lane++) lookup_slot[10*lane +: 10] = 10'((base + lane) % 1024);
    end
  endtask

  task automatic reset_for(input int edges);
    @(negedge clk);
    #0.01;
    rst = 1'b1;
    resets++;
    repeat (edges - 1) insert_cycle(50);
    @(negedge clk);
    #0.01;
    rst = 1'b0;
    set_valid = '0;
    if (dut.valid !== '0) fail($sformatf("%0d bits still set after the reset", $countones(dut.valid)));
  endtask

  initial begin
    int          fills;
    bit [1023:0] kept;
    $display("valid_bits_tb: LANES %0d, %0d sectors", LANES, SECTORS);

    // Leave reset from a random start state, with inserts offered during it
    repeat (3) insert_cycle(50);
    @(negedge clk);
    #0.01;
    rst = 1'b0;
    set_valid = '0;
    if (dut.valid !== '0) fail("bits set after the first reset");

    // Fill random slots, then close the sector and find every bit clear
    for (int sector = 0; sector < SECTORS; sector++) begin
      fills = $urandom_range(1, 600);
      for (int step = 0; step < fills; step++) insert_cycle($urandom_range(20, 100));
      if (sector % 8 == 3) sweep_lookups();
      close_sector(sector[0]);
      if (sector % 8 == 5) sweep_lookups();
    end
    $display("valid_bits_tb: %0d sectors closed, %0d inserts", closes, inserts);

    // Fill every slot, then clear one copy at a time
    for (int copy = 0; copy < 8; copy++) begin
      for (int step = 0; step < (1024 + LANES - 1) / LANES; step++) begin
        @(negedge clk);
        #0.01;
        clear = 8'd0;
        for (int lane = 0; lane < LANES; lane++) begin
          set_valid[lane] = 1'b1;
          set_slot[10*lane +: 10] = 10'((LANES * step + lane) % 1024);
        end
      end
      idle_cycle();
      if (dut.valid !== '1) fail("not every slot set by the full fill");
      @(negedge clk);
      #0.01;
      clear = 8'd1 << copy;
      idle_cycle();
      kept = '1;
      kept[128*copy +: 128] = '0;
      if (dut.valid !== kept)
        fail($sformatf("clear copy %0d did not clear exactly slots %0d to %0d", copy, 128 * copy, 128 * copy + 127));
      close_sector(0);
    end
    $display("valid_bits_tb: each clear copy checked alone");

    // Reset in mid-sector, for one to four edges
    for (int trial = 0; trial < 24; trial++) begin
      fills = $urandom_range(1, 400);
      for (int step = 0; step < fills; step++) insert_cycle(70);
      reset_for(1 + trial % 4);
      for (int step = 0; step < 20; step++) insert_cycle(70);
      close_sector(0);
    end
    $display("valid_bits_tb: %0d resets in mid-sector", resets);

    idle_cycle();
    $display("valid_bits_tb: %0d lookups compared", lookups);
    if (errors == 0) $display("UNIT PASS valid_bits");
    else $display("UNIT FAIL valid_bits: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("UNIT FAIL valid_bits: watchdog");
    $finish;
  end

endmodule
