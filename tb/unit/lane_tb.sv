// Compressor lane unit testbench

`timescale 1ns / 1ps

module lane_tb;

  // Reference coder
  class tile_reference;
    int limit;
    int reset_count;
    int stat_a [256];
    int stat_b [256];
    int stat_c [256];
    int stat_n [256];
    bit used [256];
    int pixels [256];
    int position;
    bit bits [$];

    function new(int limit_value, int reset_value);
      limit = limit_value;
      reset_count = reset_value;
      position = 0;
      foreach (used[i])
        used[i] = 0;
    endfunction

    function int quantize8(int value);
      if (value <= -21) return 0;
      if (value <= -7) return 1;
      if (value <= -3) return 2;
      if (value <= 0) return 3;
      if (value <= 2) return 4;
      if (value <= 6) return 5;
      if (value <= 20) return 6;
      return 7;
    endfunction

    function int quantize4(int value);
      if (value <= -3) return 0;
      if (value <= 0) return 1;
      if (value <= 2) return 2;
      return 3;
    endfunction

    function void neighbours(output int a, output int b, output int c, output int d);
      int row;
      int column;
      row = position / 16;
      column = position % 16;
      if (row == 0) begin
        a = (column == 0) ? 0 : pixels[position - 1];
        b = 0;
        c = 0;
        d = 0;
      end else begin
        b = pixels[position - 16];
        a = (column == 0) ? b : pixels[position - 1];
        c = (column == 0) ? b : pixels[position - 17];
        d = (column == 15) ? b : pixels[position - 15];
      end
    endfunction

    function int context_now();
      int a, b, c, d;
      neighbours(a, b, c, d);
      return 32 * quantize8(d - b) + 4 * quantize8(b - c) + quantize4(c - a);
    endfunction

    function int prediction_now();
      int a, b, c, d;
      int smaller, larger, base, q;
      neighbours(a, b, c, d);
      smaller = (a < b) ? a : b;
      larger = (a < b) ? b : a;
      if (c >= larger)
        base = smaller;
      else if (c <= smaller)
        base = larger;
      else
        base = a + b - c;
      q = context_now();
      if (used[q])
        base = base + stat_c[q];
      if (base < 0)
        base = 0;
      if (base > 255)
        base = 255;
      return base;
    endfunction

    function void put(int value, int width);
      for (int i = width - 1; i >= 0; i--)
        bits.push_back(value[i]);
    endfunction

    function void code(int pixel);
      int q, p, error, k, mapped, quotient, unary;
      int a, b, c, n;
      q = context_now();
      p = prediction_now();
      if (!used[q]) begin
        used[q] = 1;
        stat_a[q] = 4;
        stat_b[q] = 0;
        stat_c[q] = 0;
        stat_n[q] = 1;
      end
      a = stat_a[q];
      b = stat_b[q];
      c = stat_c[q];
      n = stat_n[q];

      error = ((pixel - p + 128) % 256 + 256) % 256 - 128;

      // Code with the statistics before the update
      k = 0;
      while ((n << k) < a)
        k++;
      if (k == 0 && 2 * b <= -n)
        mapped = (error >= 0) ? 2 * error + 1 : -2 * error - 2;
      else
        mapped = (error >= 0) ? 2 * error : -2 * error - 1;
      unary = limit - 9;
      quotient = mapped >> k;
      if (quotient < unary) begin
        put(0, quotient);
        put(1, 1);
        put(mapped, k);
      end else begin
        put(0, unary);
        put(1, 1);
        put(mapped - 1, 8);
      end

      // Update
      b = b + error;
      a = a + ((error < 0) ? -error : error);
      if (n == reset_count) begin
        a = a >>> 1;
        b = (b < 0) ? -((-b + 1) / 2) : b / 2;
        n = n / 2;
      end
      n = n + 1;
      if (b <= -n) begin
        b = b + n;
        if (c > -128)
          c = c - 1;
        if (b <= -n)
          b = -n + 1;
      end else if (b > 0) begin
        b = b - n;
        if (c < 127)
          c = c + 1;
        if (b > 0)
          b = 0;
      end
      stat_a[q] = a;
      stat_b[q] = b;
      stat_c[q] = c;
      stat_n[q] = n;

      pixels[position] = pixel;
      position++;
    endfunction
  endclass

  class tile;
    string kind;
    int pixels [256];
    int slot;
    int beamlet;
    int tile_sequence;
    int x;
    int y;
    int drops;
    int limit;
    int reset_count;
    bit expected [$];
    bit received [$];
    bit header_seen;

    function void finish();
      tile_reference coder;
      coder = new(limit, reset_count);
      for (int i = 0; i < 256; i++)
        coder.code(pixels[i]);
      expected = coder.bits;
      header_seen = 0;
    endfunction
  endclass

  // Clock and reset
  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.3545 clk = ~clk;

  // Lane ports
  logic         lane_free;
  logic         dispatch_valid;
  logic [6:0]   dispatch_slot;
  logic [5:0]   dispatch_beamlet;
  logic [15:0]  dispatch_sequence;
  logic [15:0]  dispatch_x;
  logic [15:0]  dispatch_y;
  logic [7:0]   dispatch_drops;
  logic [5:0]   dispatch_limit;
  logic [5:0]   dispatch_reset;
  logic         fetch_valid;
  logic [4:0]   fetch_bank;
  logic [6:0]   fetch_address;
  logic         fetch_grant;
  logic         word_valid;
  logic [63:0]  word_data;
  logic         header_valid;
  logic [127:0] header_data;
  logic         header_taken;
  logic         chunk_valid;
  logic [127:0] chunk_data;
  logic         chunk_last;
  logic [6:0]   chunk_bits;
  logic [6:0]   chunk_tag;
  logic         chunk_taken;

  lane dut (.*);

  // Test knobs
  int grant_percent = 100;
  int header_percent = 100;
  int chunk_percent = 100;
  int stall_every = 0;
  int stall_length = 0;
  int boundary_stall = 0;
  int chunk_wait = 0;
  int header_delay = 0;
  bit headers_first = 0;
  int dispatch_wait = 0;
  int latency = 4;
  int errors = 0;
  int tiles_checked = 0;
  int dump_file = 0;

  tile waiting [$];
  tile headers [$];
  tile coding [$];
  tile fetching = null;
  int fetch_word = 0;

  longint unsigned bank_memory [32][128];

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0t: %s", $time, message);
  endtask

  // Tracker stub
  int   free_cycles = 0;
  logic have_tile = 1'b0;

  assign dispatch_valid = !reset && lane_free && have_tile && free_cycles >= dispatch_wait;

  always @(posedge clk) begin
    if (reset || !lane_free)
      free_cycles <= 0;
    else
      free_cycles <= free_cycles + 1;

    if (dispatch_valid) begin
      tile next;
      next = waiting.pop_front();
      if (fetching != null && fetch_word != 32)
        fail($sformatf("dispatch while word %0d of the previous tile is unfetched", fetch_word));
      for (int w = 0; w < 32; w++) begin
        longint unsigned value;
        int start;
        value = 0;
        start = (w / 2) * 16 + 8 * (w % 2);
        for (int i = 0; i < 8; i++)
          value[8 * i +: 8] = 8'(next.pixels[start + i]);
        bank_memory[(w + 4 * (next.beamlet % 8)) % 32][next.slot] = value;
      end
      headers.push_back(next);
      coding.push_back(next);
      fetching = next;
      fetch_word = 0;
    end

    // Present the next tile's record
    have_tile <= waiting.size() > 0;
    if (waiting.size() > 0) begin
      dispatch_slot <= 7'(waiting[0].slot);
      dispatch_beamlet <= 6'(waiting[0].beamlet);
      dispatch_sequence <= 16'(waiting[0].tile_sequence);
      dispatch_x <= 16'(waiting[0].x);
      dispatch_y <= 16'(waiting[0].y);
      dispatch_drops <= 8'(waiting[0].drops);
      dispatch_limit <= 6'(waiting[0].limit);
      dispatch_reset <= 6'(waiting[0].reset_count);
    end
  end

  // Crossbar and bank stub
  logic        grant_enable = 1'b0;
  logic [63:0] delay_data [0:15];
  logic        delay_valid [0:15];
  logic        held_valid = 1'b0;
  logic [4:0]  held_bank;
  logic [6:0]  held_address;

  assign fetch_grant = fetch_valid && grant_enable;
  assign word_valid = delay_valid[latency - 1];
  assign word_data = delay_data[latency - 1];

  always @(posedge clk) begin
    grant_enable <= ($urandom_range(99) < grant_percent);

    for (int i = 15; i > 0; i--) begin
      delay_valid[i] <= delay_valid[i - 1];
      delay_data[i] <= delay_data[i - 1];
    end
    delay_valid[0] <= 1'b0;
    delay_data[0] <= 64'bx;

    if (reset) begin
      for (int i = 0; i < 16; i++)
        delay_valid[i] <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      if (held_valid && (!fetch_valid || fetch_bank != held_bank || fetch_address != held_address))
        fail("fetch request changed before its grant");
      held_valid <= fetch_valid && !fetch_grant;
      held_bank <= fetch_bank;
      held_address <= fetch_address;

      if (fetch_valid && fetch_grant) begin
        if (fetching == null || fetch_word >= 32) begin
          fail("fetch beyond word 31");
        end else begin
          int bank;
          bank = (fetch_word + 4 * (fetching.beamlet % 8)) % 32;
          if (fetch_bank != 5'(bank) || fetch_address != 7'(fetching.slot))
            fail($sformatf("word %0d fetched from bank %0d address %0d, expected bank %0d address %0d",
                           fetch_word, fetch_bank, fetch_address, bank, fetching.slot));
          fetch_word++;
        end
        delay_valid[0] <= 1'b1;
        delay_data[0] <= bank_memory[fetch_bank][fetch_address];
      end
    end
  end

  // Merger stub
  int cycle = 0;
  logic take_header = 1'b0;
  logic take_chunk = 1'b0;
  logic head_header_seen = 1'b0;

  // With headers_first, take a chunk only once its tile's header is in, as the merger does
  assign header_taken = header_valid && take_header;
  assign chunk_taken = chunk_valid && take_chunk && (!headers_first || head_header_seen);

  int boundary_stalled = 0;
  int chunk_waited = 0;
  int header_waited = 0;

  always @(posedge clk) begin
    bit stalled;
    bit near_boundary;
    cycle <= cycle + 1;
    stalled = stall_every > 0 && (cycle % stall_every) < stall_length;

    // Stall for up to boundary_stall cycles while the tile end passes stage F
    near_boundary = dut.u_pixel.position >= 8'd236 || dut.u_pixel.position < 8'd8;
    if (near_boundary && boundary_stalled < boundary_stall) begin
      stalled = 1;
      boundary_stalled <= boundary_stalled + 1;
    end else if (!near_boundary) begin
      boundary_stalled <= 0;
    end
    take_header <= ($urandom_range(99) < header_percent) && header_waited + 1 >= header_delay;
    header_waited <= (header_valid && !header_taken) ? header_waited + 1 : 0;
    take_chunk <= !stalled && ($urandom_range(99) < chunk_percent) &&
                  chunk_waited + 1 >= chunk_wait;
    chunk_waited <= (chunk_valid && !chunk_taken) ? chunk_waited + 1 : 0;

    // Check the offered chunk before this cycle's header is counted
    if (!reset && chunk_valid) begin
      if (coding.size() == 0)
        fail("chunk offered with no tile dispatched");
      else if (!coding[0].header_seen)
        fail($sformatf("chunk of slot %0d offered before its header was taken", coding[0].slot));
      else if (chunk_tag != 7'(coding[0].slot))
        fail($sformatf("chunk offered with tag %0d, expected slot %0d", chunk_tag, coding[0].slot));
    end
    if (!reset && !chunk_valid && dut.u_packer.chunk_count != 3'd0 && coding.size() > 0 && coding[0].header_seen)
      fail($sformatf("queued chunk of slot %0d still held after its header was taken", coding[0].slot));

    if (!reset && header_taken) begin
      tile head;
      logic [127:0] expected;
      if (headers.size() == 0) begin
        fail("header without a dispatched tile");
      end else begin
        head = headers.pop_front();
        expected = 128'd0;
        expected[6:0] = 7'(head.slot);
        expected[13:8] = 6'(head.beamlet);
        expected[31:16] = 16'(head.tile_sequence);
        expected[47:32] = 16'(head.x);
        expected[63:48] = 16'(head.y);
        expected[71:64] = 8'(head.drops);
        expected[77:72] = 6'(head.limit);
        expected[85:80] = 6'(head.reset_count);
        if (header_data !== expected)
          fail($sformatf("header %h, expected %h", header_data, expected));
        head.header_seen = 1;
      end
    end

    if (!reset && chunk_taken) begin
      tile head;
      int valid_bits;
      if (coding.size() == 0) begin
        fail("chunk without a dispatched tile");
      end else begin
        head = coding[0];
        if (!head.header_seen)
          fail($sformatf("chunk of slot %0d before its header", head.slot));
        if (chunk_tag != 7'(head.slot))
          fail($sformatf("chunk tag %0d, expected slot %0d", chunk_tag, head.slot));
        valid_bits = (chunk_last && chunk_bits != 0) ? int'(chunk_bits) : 128;
        if (!chunk_last && chunk_bits != 0)
          fail("code_bits set on a chunk that is not the last");
        for (int i = 0; i < 128; i++) begin
          if (i < valid_bits)
            head.received.push_back(chunk_data[127 - i]);
          else if (chunk_data[127 - i] !== 1'b0)
            fail("unused bit of the last chunk is not 0");
        end
        if (chunk_last) begin
          void'(coding.pop_front());
          check_tile(head);
        end
      end
    end

    head_header_seen <= coding.size() > 0 && coding[0].header_seen;
  end

  task automatic check_tile(tile done);
    int first_wrong = -1;
    if (done.received.size() != done.expected.size())
      fail($sformatf("%s tile in slot %0d has %0d bits, expected %0d",
                     done.kind, done.slot, done.received.size(), done.expected.size()));
    for (int i = 0; i < done.received.size() && i < done.expected.size(); i++) begin
      if (done.received[i] !== done.expected[i]) begin
        first_wrong = i;
        break;
      end
    end
    if (first_wrong >= 0)
      fail($sformatf("%s tile in slot %0d differs from bit %0d", done.kind, done.slot, first_wrong));
    if (dump_file != 0) begin
      $fwrite(dump_file, "tile %0d %0d\n", done.limit, done.reset_count);
      for (int i = 0; i < 256; i++)
        $fwrite(dump_file, "%02x%s", done.pixels[i], (i % 16 == 15) ? "\n" : " ");
      foreach (done.received[i])
        $fwrite(dump_file, "%0d", done.received[i]);
      $fwrite(dump_file, "\n");
    end
    tiles_checked++;
  endtask

  // Internal checks and coverage
  int bypass_hits [3];
  int issue_cycles = 0;
  int credit_stalls = 0;
  int boundary_gap = -1;
  int last_issue_cycle = 0;
  int held_pushes = 0;

  always @(posedge clk) begin
    if (!reset) begin
      if (dut.u_packer.push && dut.u_packer.chunk_count == 3'd4 && !chunk_taken)
        fail("chunk queue overflow");
      if (dut.u_packer.push && header_valid && !header_taken && dut.u_packer.push_tag == header_data[6:0])
        held_pushes++;
      if (dut.u_pixel.word_valid && dut.u_pixel.word_count == 3'd3 && !dut.u_pixel.word_popped)
        fail("word buffer overflow");
      if (dut.u_context.context_valid) begin
        for (int i = 0; i < 3; i++)
          if (dut.u_context.context_match[i])
            bypass_hits[i]++;
      end
      if (dut.u_pixel.word_count != 3'd0 && !dut.u_pixel.issue_allowed)
        credit_stalls++;
      if (dut.u_pixel.issue) begin
        issue_cycles++;
        if (dut.u_pixel.position == 8'd0)
          boundary_gap = cycle - last_issue_cycle;
        last_issue_cycle = cycle;
      end
    end
  end

  // Tile makers
  int tile_number = 0;

  function automatic tile make_tile(string kind, int limit, int reset_count);
    tile made;
    made = new();
    made.kind = kind;
    made.slot = (tile_number * 37 + 5) % 128;
    made.beamlet = made.slot / 2 % 61;
    made.tile_sequence = tile_number * 1021 % 65536;
    made.x = $urandom_range(65535);
    made.y = $urandom_range(65535);
    made.drops = $urandom_range(255);
    made.limit = limit;
    made.reset_count = reset_count;
    tile_number++;
    return made;
  endfunction

  function automatic tile flat_tile(int value, int limit, int reset_count);
    tile made;
    made = make_tile($sformatf("flat %0d", value), limit, reset_count);
    for (int i = 0; i < 256; i++)
      made.pixels[i] = value;
    made.finish();
    return made;
  endfunction

  // Repeat a row pattern of the given period so contexts recur at that distance
  function automatic tile periodic_tile(int period, int drift, int limit, int reset_count);
    tile made;
    int values [5];
    made = make_tile($sformatf("period %0d", period), limit, reset_count);
    for (int i = 0; i < 5; i++)
      values[i] = $urandom_range(255);
    for (int i = 0; i < 256; i++)
      made.pixels[i] = (values[(i % 16) % period] + drift * (i / 16)) % 256;
    made.finish();
    return made;
  endfunction

  function automatic tile noise_tile(int span, int limit, int reset_count);
    tile made;
    int base;
    made = make_tile($sformatf("noise %0d", span), limit, reset_count);
    base = $urandom_range(255);
    for (int i = 0; i < 256; i++)
      made.pixels[i] = (base + $urandom_range(span)) % 256;
    made.finish();
    return made;
  endfunction

  // Put every pixel half the range away from its prediction to drive A up
  function automatic tile extreme_tile(int limit, int reset_count);
    tile made;
    tile_reference coder;
    made = make_tile("extreme", limit, reset_count);
    coder = new(limit, reset_count);
    for (int i = 0; i < 256; i++) begin
      made.pixels[i] = (coder.prediction_now() + 128) % 256;
      coder.code(made.pixels[i]);
    end
    made.finish();
    return made;
  endfunction

  // End a tile in a flat stretch so its last pixel shares context 109 with the next tile's first
  function automatic tile flat_end_tile(int limit, int reset_count);
    tile made;
    made = make_tile("flat end", limit, reset_count);
    for (int i = 0; i < 256; i++)
      made.pixels[i] = (i < 200) ? $urandom_range(255) : 77;
    made.finish();
    return made;
  endfunction

  // Alternate contexts 108 and 109, which share a statistics word, in every odd row
  function automatic tile word_pair_tile(int limit, int reset_count);
    tile made;
    made = make_tile("word pairs", limit, reset_count);
    for (int i = 0; i < 256; i++)
      made.pixels[i] = ((i / 16) % 2 == 1 && (i % 16) % 2 == 1) ? 13 : 10;
    made.finish();
    return made;
  endfunction

  // Code fresh contexts with large errors at both ends of the tile, so boundaries carry long words
  function automatic tile busy_edge_tile(int limit, int reset_count);
    tile made;
    int value;
    made = make_tile("busy edges", limit, reset_count);
    value = $urandom_range(255);
    for (int i = 0; i < 256; i++)
      made.pixels[i] = (i < 16 || i >= 208) ? $urandom_range(255) : value;
    made.finish();
    return made;
  endfunction

  task automatic run_tiles(string name, int timeout);
    int start = cycle;
    int checked_before = tiles_checked;
    int expected = waiting.size();
    int issued_before = issue_cycles;
    int stalls_before = credit_stalls;
    $display("phase %s: %0d tiles", name, expected);
    while ((waiting.size() > 0 || coding.size() > 0) && cycle - start < timeout)
      @(posedge clk);
    if (waiting.size() > 0 || coding.size() > 0)
      fail($sformatf("phase %s timed out with %0d tiles left", name, waiting.size() + coding.size()));
    $display("phase %s: %0d tiles checked in %0d cycles, %0d pixels issued, %0d credit stalls, %0d errors so far",
             name, tiles_checked - checked_before, cycle - start, issue_cycles - issued_before,
             credit_stalls - stalls_before, errors);
  endtask

  int limits [5] = '{32, 16, 20, 25, 17};
  int resets [5] = '{32, 4, 7, 16, 31};
  int header_delays [4] = '{400, 3, 150, 40};

  initial begin
    string dump_name;
    int start;

    if ($value$plusargs("latency=%d", latency))
      $display("crossbar latency %0d", latency);
    if ($value$plusargs("dump=%s", dump_name))
      dump_file = $fopen(dump_name, "w");

    for (int i = 0; i < 16; i++)
      delay_valid[i] = 1'b0;

    // Change reset between edges
    repeat (4) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    repeat (2) @(posedge clk);

    // Run flat tiles back to back at full rate
    for (int i = 0; i < 4; i++)
      waiting.push_back(flat_tile($urandom_range(255), 32, 32));
    start = cycle;
    run_tiles("flat", 4000);
    if (cycle - start > 4 * 256 + 40)
      fail($sformatf("four flat tiles took %0d cycles", cycle - start));

    // Recur contexts at distances 1 to 5
    for (int period = 1; period <= 5; period++) begin
      waiting.push_back(periodic_tile(period, 0, 32, 32));
      waiting.push_back(periodic_tile(period, $urandom_range(3), 32, 8));
    end
    run_tiles("periodic", 10000);

    // Share a context across a tile boundary with no gap
    waiting.push_back(flat_end_tile(32, 32));
    waiting.push_back(flat_tile(3, 32, 32));
    waiting.push_back(flat_end_tile(24, 6));
    waiting.push_back(flat_tile(250, 24, 6));
    waiting.push_back(word_pair_tile(32, 5));
    waiting.push_back(word_pair_tile(20, 32));
    boundary_gap = -1;
    run_tiles("back to back", 4000);
    if (boundary_gap != 1)
      fail($sformatf("last boundary left a gap of %0d cycles", boundary_gap));

    // Code noise at every LIMIT and RESET setting
    for (int i = 0; i < 5; i++) begin
      waiting.push_back(noise_tile(255, limits[i], resets[i]));
      waiting.push_back(noise_tile(15, limits[i], resets[i]));
      waiting.push_back(extreme_tile(limits[i], resets[i]));
    end
    run_tiles("noise", 20000);

    // Delay every header while the lane codes on, and take chunks only behind their header
    headers_first = 1;
    foreach (header_delays[i]) begin
      header_delay = header_delays[i];
      held_pushes = 0;
      waiting.push_back(noise_tile(255, 32, 32));
      waiting.push_back(flat_tile($urandom_range(255), 32, 32));
      waiting.push_back(busy_edge_tile(20, 7));
      waiting.push_back(noise_tile(15, 25, 16));
      run_tiles($sformatf("held header %0d", header_delay), 20000);
      $display("phase held header %0d: %0d chunks queued while their header waited", header_delay, held_pushes);
      if (header_delay >= 150 && held_pushes < 8)
        fail($sformatf("only %0d chunks queued behind a header held %0d cycles", held_pushes, header_delay));
    end
    header_delay = 0;
    headers_first = 0;

    // Stall the merger and the crossbar
    grant_percent = 40;
    header_percent = 20;
    chunk_percent = 50;
    stall_every = 700;
    stall_length = 300;
    dispatch_wait = 20;
    for (int i = 0; i < 6; i++) begin
      waiting.push_back(noise_tile(255, 32, 32));
      waiting.push_back(flat_tile($urandom_range(255), 16, 4));
      waiting.push_back(periodic_tile(1 + i % 5, 1, 20, 7));
    end
    run_tiles("stalls", 60000);

    // Pass tile ends while a slow merger keeps the chunk queue near full
    dispatch_wait = 0;
    grant_percent = 100;
    header_percent = 100;
    chunk_percent = 30;
    stall_every = 0;
    boundary_stall = 60;
    for (int i = 0; i < 60; i++)
      waiting.push_back(busy_edge_tile(32, 32));
    run_tiles("slow merger", 200000);
    boundary_stall = 0;

    // Keep every chunk waiting for the merger a while, as behind busy lanes
    chunk_percent = 100;
    chunk_wait = 12;
    for (int i = 0; i < 10; i++) begin
      waiting.push_back(noise_tile(255, 32, 32));
      waiting.push_back(busy_edge_tile(32, 32));
    end
    run_tiles("waiting chunks", 40000);
    chunk_wait = 0;

    // Hold one header back while its tile codes
    header_percent = 1;
    chunk_percent = 100;
    stall_every = 0;
    grant_percent = 100;
    waiting.push_back(noise_tile(255, 32, 32));
    waiting.push_back(noise_tile(255, 32, 32));
    run_tiles("late header", 20000);
    header_percent = 100;

    // Reset the lane in the middle of a tile, then code fresh tiles
    for (int i = 0; i < 3; i++)
      waiting.push_back(noise_tile(255, 32, 32));
    repeat (400) @(posedge clk);
    $display("phase reset: reset with %0d tiles dispatched and unfinished", coding.size());
    @(negedge clk);
    reset = 1'b1;
    repeat (3) @(posedge clk);
    waiting.delete();
    headers.delete();
    coding.delete();
    fetching = null;
    fetch_word = 0;
    repeat (2) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    @(posedge clk);
    #0.1;
    if (header_valid || chunk_valid || fetch_valid || !lane_free)
      fail("lane not idle after reset");
    for (int i = 0; i < 3; i++)
      waiting.push_back(busy_edge_tile(20, 7));
    run_tiles("after reset", 4000);

    $display("bypass hits: one ahead %0d, two %0d, three %0d",
             bypass_hits[0], bypass_hits[1], bypass_hits[2]);
    for (int i = 0; i < 3; i++)
      if (bypass_hits[i] == 0)
        fail($sformatf("no pixel used the bypass %0d ahead", i + 1));

    if (dump_file != 0)
      $fclose(dump_file);
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors, %0d tiles", errors, tiles_checked);
    $display("PASS: %0d tiles", tiles_checked);
    $finish;
  end

endmodule
