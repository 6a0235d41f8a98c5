// Read crossbar testbench

`timescale 1ps/1ps

module read_crossbar_tb;

  parameter int LANES = 12;
  localparam int PERIOD = 709;
  localparam int WORDS_PER_LANE = 400;
  localparam int MAX_OUTSTANDING = 4;

  // Longest wait for a grant under full contention on one bank
  localparam int WAIT_BOUND = 3 * LANES + 8;

  logic clk;
  logic reset;

  logic [LANES-1:0]    fetch_valid;
  logic [LANES*5-1:0]  fetch_bank;
  logic [LANES*7-1:0]  fetch_address;
  wire  [LANES-1:0]    fetch_grant;
  wire  [LANES-1:0]    word_valid;
  wire  [LANES*64-1:0] word_data;

  wire [31:0]   bank_read_enable;
  wire [223:0]  bank_read_address;
  wire [2047:0] bank_read_data;

  int errors;
  int cycle;

  read_crossbar #(
    .LANES (LANES)
  ) dut (
    .clk               (clk),
    .reset             (reset),
    .fetch_valid       (fetch_valid),
    .fetch_bank        (fetch_bank),
    .fetch_address     (fetch_address),
    .fetch_grant       (fetch_grant),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .bank_read_enable  (bank_read_enable),
    .bank_read_address (bank_read_address),
    .bank_read_data    (bank_read_data)
  );

  // Tile banks, each word tagged with its bank and address
  for (genvar b = 0; b < 32; b++) begin : gen_bank
    ram_1r1w_128x64 u_bank (
      .clk           (clk),
      .read_enable   (bank_read_enable[b]),
      .read_address  (bank_read_address[b*7 +: 7]),
      .read_data     (bank_read_data[b*64 +: 64]),
      .write_enable  (1'b0),
      .write_address (7'd0),
      .write_data    (64'd0),
      .write_mask    (64'd0)
    );
  end

  function automatic logic [63:0] word_at(int bank, int address);
    return {8'hA5, 8'(bank), 8'(address), 8'(bank * 37 + address), ~24'(bank * 131 + address * 7), 8'h5A};
  endfunction

  // Fill every bank through its model's array
  task automatic fill_banks();
    `define FILL(B) for (int a = 0; a < 128; a++) gen_bank[B].u_bank.u_macro.memory[a] = word_at(B, a);
    `FILL(0) `FILL(1) `FILL(2) `FILL(3) `FILL(4) `FILL(5) `FILL(6) `FILL(7)
    `FILL(8) `FILL(9) `FILL(10) `FILL(11) `FILL(12) `FILL(13) `FILL(14) `FILL(15)
    `FILL(16) `FILL(17) `FILL(18) `FILL(19) `FILL(20) `FILL(21) `FILL(22) `FILL(23)
    `FILL(24) `FILL(25) `FILL(26) `FILL(27) `FILL(28) `FILL(29) `FILL(30) `FILL(31)
    `undef FILL
  endtask

  // Clock
  initial clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  // Request pattern: 0 walks the banks in order, 1 is random, 2 puts every lane on one bank
  int pattern;
  int issued [LANES];
  int returned [LANES];
  int outstanding [LANES];
  int waiting [LANES];
  int longest_wait;
  int latency_seen;
  // Words in flight per lane, as ring buffers because queues in an
  // array of lanes are not kept apart by every simulator
  localparam int RING = 16;
  logic [63:0] expected [LANES][RING];
  int grant_cycle [LANES][RING];
  int ring_head [LANES];
  int ring_tail [LANES];
  int bank_grant_cycle [32];

  function automatic int next_bank(int lane, int count);
    case (pattern)
      0: return (lane * 4 + count) % 32;
      1: return $urandom_range(31);
      default: return 5;
    endcase
  endfunction

  // Lane models, each holding its request until the grant
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int bank;
        int address;
        bank = fetch_bank[lane*5 +: 5];
        address = fetch_address[lane*7 +: 7];

        // Check and retire a granted request
        if (fetch_valid[lane] && fetch_grant[lane]) begin
          if (bank_grant_cycle[bank] == cycle - 1) begin
            $display("FAIL: bank %0d granted in two cycles in a row", bank);
            errors++;
          end
          bank_grant_cycle[bank] = cycle;
          expected[lane][ring_tail[lane] % RING] = word_at(bank, address);
          grant_cycle[lane][ring_tail[lane] % RING] = cycle;
          ring_tail[lane]++;
          if (waiting[lane] > longest_wait)
            longest_wait = waiting[lane];
          waiting[lane] = 0;
          issued[lane]++;
          fetch_valid[lane] <= 1'b0;
        end else if (fetch_valid[lane]) begin
          waiting[lane]++;
          if (waiting[lane] > WAIT_BOUND) begin
            $display("FAIL: lane %0d waited %0d cycles for a grant", lane, waiting[lane]);
            errors++;
            waiting[lane] = 0;
          end
        end

        // Raise the next request when there is room for its word
        if ((!fetch_valid[lane] || fetch_grant[lane]) && issued[lane] < WORDS_PER_LANE
            && outstanding[lane] < MAX_OUTSTANDING && $urandom_range(3) != 0) begin
          fetch_valid[lane] <= 1'b1;
          fetch_bank[lane*5 +: 5] <= 5'(next_bank(lane, issued[lane]));
          fetch_address[lane*7 +: 7] <= 7'($urandom_range(127));
          outstanding[lane]++;
        end
      end
    end
  end

  // Check every word against its grant, in grant order and at a fixed latency
  always @(posedge clk) begin
    if (!reset) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (word_valid[lane]) begin
          if (ring_head[lane] == ring_tail[lane]) begin
            $display("FAIL: lane %0d got a word without a grant", lane);
            errors++;
          end else begin
            logic [63:0] want;
            int latency;
            want = expected[lane][ring_head[lane] % RING];
            latency = cycle - grant_cycle[lane][ring_head[lane] % RING];
            ring_head[lane]++;
            if (word_data[lane*64 +: 64] !== want) begin
              $display("FAIL: lane %0d got %h for %h", lane, word_data[lane*64 +: 64], want);
              errors++;
            end
            if (latency_seen < 0)
              latency_seen = latency;
            else if (latency != latency_seen) begin
              $display("FAIL: lane %0d word after %0d cycles, earlier %0d", lane, latency, latency_seen);
              errors++;
            end
            returned[lane]++;
            outstanding[lane]--;
          end
        end
      end
    end
  end

  // Run one request pattern to the end
  task automatic run(int which, string name);
    int done;
    pattern = which;
    reset = 1'b1;
    fetch_valid = '0;
    fetch_bank = '0;
    fetch_address = '0;
    longest_wait = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      issued[lane] = 0;
      returned[lane] = 0;
      outstanding[lane] = 0;
      waiting[lane] = 0;
      ring_head[lane] = 0;
      ring_tail[lane] = 0;
    end
    for (int b = 0; b < 32; b++)
      bank_grant_cycle[b] = -10;
    repeat (4) @(posedge clk);
    #1;
    reset = 1'b0;
    done = 0;
    for (int t = 0; t < 100000 && !done; t++) begin
      @(posedge clk);
      done = 1;
      for (int lane = 0; lane < LANES; lane++)
        if (returned[lane] < WORDS_PER_LANE)
          done = 0;
    end
    repeat (10) @(posedge clk);
    if (!done) begin
      $display("FAIL: %s did not finish", name);
      errors++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (ring_head[lane] != ring_tail[lane]) begin
        $display("FAIL: %s, lane %0d still waits for %0d words", name, lane, ring_tail[lane] - ring_head[lane]);
        errors++;
      end
    end
    $display("  %-8s %0d words a lane, longest wait %0d cycles, word %0d cycles after the grant",
             name, WORDS_PER_LANE, longest_wait, latency_seen);
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    latency_seen = -1;
    $display("read_crossbar_tb: start");
    fill_banks();
    run(0, "walk");
    run(1, "random");
    run(2, "one-bank");
    if (errors == 0) begin
      $display("read_crossbar_tb: PASS");
      $finish;
    end else begin
      $display("read_crossbar_tb: FAIL, %0d errors", errors);
      $fatal(1, "read_crossbar_tb failed");
    end
  end

endmodule
