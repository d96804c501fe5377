// Scan shift testbench
`timescale 1ps/1ps

module scan_shift_tb;

  localparam integer CHAINS = 16;
  localparam integer PERIOD = 5000;
  localparam integer MAX_CYCLES = 8192;
  localparam integer ALTERNATING = 256;
  localparam integer WALKING = 256;
  localparam integer RANDOM = 256;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg [15:0]   scan_in = 16'd0;
  wire [15:0]  scan_out;

  wire         s_axis_tready;
  wire         bb_sector_valid;
  wire [9:0]   bb_sector_voxels;
  wire         bb_req_ready;
  wire         bb_rsp_valid;
  wire [8:0]   bb_rsp_id;
  wire [127:0] bb_rsp_feature;
  wire [31:0]  bb_rsp_coord;
  wire [15:0]  stat_drop_outside;
  wire [15:0]  stat_drop_probe;
  wire [15:0]  stat_drop_full;
  wire [15:0]  stat_sectors;
  wire         stat_busy;
  wire         ring_sout;
  wire         ring_busy;

  // Both clocks share one 200 MHz waveform in the shift mode
  always #(PERIOD / 2) clk = ~clk;

  vfe dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (clk),
    .ring_rst_n        (rst_n),
    .s_axis_tdata      (256'd0),
    .s_axis_tvalid     (1'b0),
    .s_axis_tlast      (1'b0),
    .s_axis_tready     (s_axis_tready),
    .bb_sector_valid   (bb_sector_valid),
    .bb_sector_voxels  (bb_sector_voxels),
    .bb_sector_done    (1'b0),
    .bb_req_valid      (1'b0),
    .bb_req_ready      (bb_req_ready),
    .bb_req_id         (9'd0),
    .bb_rsp_valid      (bb_rsp_valid),
    .bb_rsp_ready      (1'b0),
    .bb_rsp_id         (bb_rsp_id),
    .bb_rsp_feature    (bb_rsp_feature),
    .bb_rsp_coord      (bb_rsp_coord),
    .stat_drop_outside (stat_drop_outside),
    .stat_drop_probe   (stat_drop_probe),
    .stat_drop_full    (stat_drop_full),
    .stat_sectors      (stat_sectors),
    .stat_busy         (stat_busy),
    .ring_sin          (1'b0),
    .ring_shift        (1'b0),
    .ring_update       (1'b0),
    .ring_sout         (ring_sout),
    .ring_busy         (ring_busy),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  integer length [0:CHAINS-1];
  integer inverting [0:CHAINS-1];
  reg     pattern [0:CHAINS-1][0:MAX_CYCLES-1];
  integer errors [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  integer longest;
  integer cycles;
  integer failures;

  // Read the chain table written from the layout report
  task read_chains;
    string  path;
    integer file;
    integer chain;
    integer chain_length;
    integer chain_inverting;
    integer count;
    begin
      if (!$value$plusargs("chains=%s", path)) begin
        $fatal(1, "no +chains=FILE given");
      end
      file = $fopen(path, "r");
      if (file == 0) begin
        $fatal(1, "cannot open %s", path);
      end
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        length[chain] = 0;
      end
      longest = 0;
      while ($fscanf(file, "%d %d %d\n", chain, chain_length, chain_inverting) == 3) begin
        length[chain] = chain_length;
        inverting[chain] = chain_inverting;
        if (chain_length > longest) longest = chain_length;
      end
      $fclose(file);
      count = 0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (length[chain] == 0) begin
          $fatal(1, "chain %0d missing from %s", chain, path);
        end
        count = count + length[chain];
      end
      $display("%0d chains, %0d scan registers, longest chain %0d", CHAINS, count, longest);
    end
  endtask

  // Build each chain's input: alternating bits, a walking one, then pseudo-random bits
  task build_patterns;
    integer chain;
    integer cycle;
    reg [31:0] state;
    begin
      cycles = longest + ALTERNATING + WALKING + RANDOM;
      if (cycles > MAX_CYCLES) begin
        $fatal(1, "chains too long for %0d cycles", MAX_CYCLES);
      end
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        state = 32'h9e3779b9 ^ (chain * 32'h01000193);
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
          state = state ^ (state << 13);
          state = state ^ (state >> 17);
          state = state ^ (state << 5);
          if (cycle < ALTERNATING) begin
            pattern[chain][cycle] = cycle[0] ^ chain[0];
          end else if (cycle < ALTERNATING + WALKING) begin
            pattern[chain][cycle] = ((cycle - ALTERNATING) % 64) == (chain * 3);
          end else begin
            pattern[chain][cycle] = state[7];
          end
        end
      end
    end
  endtask

  // Shift one pass and compare every chain output with its input delayed by the chain length
  task shift_pass(input reg reset_level);
    integer cycle;
    integer chain;
    integer source;
    reg     expected;
    begin
      rst_n = reset_level;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        errors[chain] = 0;
        checked[chain] = 0;
      end
      $display("[%0t] pass with rst_n and ring_rst_n at %b, %0d shift cycles", $time, reset_level, cycles);
      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        @(negedge clk);
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
          source = cycle - length[chain];
          if (source >= 0) begin
            expected = pattern[chain][source] ^ inverting[chain][0];
            if (scan_out[chain] !== expected) begin
              if (errors[chain] < 4) begin
                $display("[%0t] chain %0d cycle %0d: scan_out %b, expected %b", $time, chain, cycle,
                         scan_out[chain], expected);
              end
              errors[chain] = errors[chain] + 1;
            end
            checked[chain] = checked[chain] + 1;
          end
          scan_in[chain] = pattern[chain][cycle];
        end
        if (cycle % 1000 == 0) begin
          $display("[%0t] cycle %0d", $time, cycle);
        end
      end
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        $display("  chain %2d  length %4d  %-13s  %4d bits checked  %0d mismatches", chain, length[chain],
                 inverting[chain] ? "inverting" : "non-inverting", checked[chain], errors[chain]);
        if (errors[chain] != 0 || checked[chain] == 0) failures = failures + 1;
      end
    end
  endtask

  initial begin
    failures = 0;
    read_chains;
    build_patterns;

    // Shift with the resets asserted, then released, since the scan mux must bypass both
    shift_pass(1'b0);
    shift_pass(1'b1);

    if (failures == 0) begin
      $display("scan-shift: PASS (16 chains, both reset levels)");
    end else begin
      $display("scan-shift: FAIL (%0d chain passes with mismatches)", failures);
    end
    $finish;
  end

endmodule
