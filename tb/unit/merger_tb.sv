// Merger testbench

`timescale 1ps/1ps

module merger_tb;

  parameter int LANES = 12;
  localparam int PERIOD = 709;
  localparam int TILES_PER_LANE = 120 / LANES;
  localparam int MAX_CHUNKS = 6;
  localparam int BEATS_PER_TILE = MAX_CHUNKS + 1;

  logic clk;
  logic reset;

  logic [LANES-1:0]     header_valid;
  logic [LANES*128-1:0] header_data;
  wire  [LANES-1:0]     header_taken;
  logic [LANES-1:0]     chunk_valid;
  logic [LANES*128-1:0] chunk_data;
  logic [LANES-1:0]     chunk_last;
  logic [LANES*7-1:0]   chunk_bits;
  logic [LANES*7-1:0]   chunk_tag;
  wire  [LANES-1:0]     chunk_taken;
  wire                  release_valid;
  wire  [6:0]           release_slot;
  wire                  code_valid;
  logic                 code_ready;
  wire  [127:0]         code_data;
  wire  [6:0]           code_tag;
  wire                  code_header;
  wire                  code_last;
  wire  [6:0]           code_bits;

  int errors;

  merger #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .reset         (reset),
    .header_valid  (header_valid),
    .header_data   (header_data),
    .header_taken  (header_taken),
    .chunk_valid   (chunk_valid),
    .chunk_data    (chunk_data),
    .chunk_last    (chunk_last),
    .chunk_bits    (chunk_bits),
    .chunk_tag     (chunk_tag),
    .chunk_taken   (chunk_taken),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .code_valid    (code_valid),
    .code_ready    (code_ready),
    .code_data     (code_data),
    .code_tag      (code_tag),
    .code_header   (code_header),
    .code_last     (code_last),
    .code_bits     (code_bits)
  );

  // Clock
  initial clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  // Tiles of every lane: a header and its chunks, slot unique per tile
  logic [127:0] tile_beat [LANES][TILES_PER_LANE][BEATS_PER_TILE];
  int           tile_chunks [LANES][TILES_PER_LANE];
  logic [6:0]   tile_bits [LANES][TILES_PER_LANE];

  function automatic int slot_of(int lane, int tile);
    return lane + LANES * tile;
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic make_tiles();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int tile = 0; tile < TILES_PER_LANE; tile++) begin
        logic [127:0] header;
        header = random_word();
        header[7:0] = 8'(slot_of(lane, tile));
        tile_beat[lane][tile][0] = header;
        tile_chunks[lane][tile] = 1 + $urandom_range(MAX_CHUNKS - 1);
        tile_bits[lane][tile] = 7'($urandom_range(127));
        for (int c = 1; c <= tile_chunks[lane][tile]; c++)
          tile_beat[lane][tile][c] = random_word();
      end
    end
  endtask

  // Lane models: headers run ahead, chunks follow their own header
  int header_next [LANES];
  int chunk_tile [LANES];
  int chunk_next [LANES];
  int gap_percent;

  always @(posedge clk) begin
    if (!reset) begin
      for (int lane = 0; lane < LANES; lane++) begin

        // Retire taken beats
        if (header_taken[lane]) begin
          if (!header_valid[lane]) begin
            $display("FAIL: lane %0d header taken while not offered", lane);
            errors++;
          end
          header_valid[lane] <= 1'b0;
          header_next[lane]++;
        end
        if (chunk_taken[lane]) begin
          if (!chunk_valid[lane]) begin
            $display("FAIL: lane %0d chunk taken while not offered", lane);
            errors++;
          end
          chunk_valid[lane] <= 1'b0;
          if (chunk_next[lane] == tile_chunks[lane][chunk_tile[lane]]) begin
            chunk_tile[lane]++;
            chunk_next[lane] = 1;
          end else begin
            chunk_next[lane]++;
          end
        end

        // Offer the next header once the last one has gone
        if ((!header_valid[lane] || header_taken[lane]) && header_next[lane] < TILES_PER_LANE
            && $urandom_range(99) >= gap_percent) begin
          header_valid[lane] <= 1'b1;
          header_data[lane*128 +: 128] <= tile_beat[lane][header_next[lane]][0];
        end

        // Offer the next chunk once its tile's header has been taken
        if ((!chunk_valid[lane] || chunk_taken[lane]) && chunk_tile[lane] < TILES_PER_LANE
            && chunk_tile[lane] < header_next[lane] && $urandom_range(99) >= gap_percent) begin
          int tile;
          int chunk;
          tile = chunk_tile[lane];
          chunk = chunk_next[lane];
          chunk_valid[lane] <= 1'b1;
          chunk_data[lane*128 +: 128] <= tile_beat[lane][tile][chunk];
          chunk_tag[lane*7 +: 7] <= 7'(slot_of(lane, tile));
          chunk_last[lane] <= (chunk == tile_chunks[lane][tile]);
          chunk_bits[lane*7 +: 7] <= (chunk == tile_chunks[lane][tile]) ? tile_bits[lane][tile] : 7'd0;
        end
      end
    end
  end

  // Receiver, with a ready that can drop in any cycle
  int ready_percent;
  int received [128];
  int transfers;
  int releases;
  logic release_due [128];
  logic held_valid;
  logic [143:0] held_beat;

  always @(posedge clk) begin
    if (!reset) begin
      code_ready <= ($urandom_range(99) < ready_percent);

      // Hold a beat that is not taken
      if (held_valid && !(code_valid && {code_data, code_tag, code_header, code_last, code_bits} == held_beat)) begin
        $display("FAIL: east beat changed before it was taken");
        errors++;
      end
      held_valid = code_valid && !code_ready;
      held_beat = {code_data, code_tag, code_header, code_last, code_bits};

      // Check each transfer against its tile
      if (code_valid && code_ready) begin
        int slot;
        int lane;
        int tile;
        int index;
        slot = code_tag;
        lane = slot % LANES;
        tile = slot / LANES;
        index = received[slot];
        transfers++;
        if (tile >= TILES_PER_LANE || index > tile_chunks[lane][tile]) begin
          $display("FAIL: unexpected beat for slot %0d", slot);
          errors++;
        end else if (index == 0) begin
          if (!code_header || code_last || code_bits != 0 || code_data != tile_beat[lane][tile][0]) begin
            $display("FAIL: slot %0d header beat wrong", slot);
            errors++;
          end
        end else begin
          logic last;
          last = (index == tile_chunks[lane][tile]);
          if (code_header || code_last != last || code_data != tile_beat[lane][tile][index]
              || code_bits != (last ? tile_bits[lane][tile] : 7'd0)) begin
            $display("FAIL: slot %0d chunk %0d wrong", slot, index);
            errors++;
          end
        end
        received[slot]++;
      end

      // Expect a release in the cycle after a last chunk is taken
      if (release_valid) begin
        releases++;
        if (!release_due[release_slot]) begin
          $display("FAIL: release of slot %0d without its last chunk", release_slot);
          errors++;
        end
      end
      for (int slot = 0; slot < 128; slot++)
        if (release_due[slot] && !(release_valid && release_slot == slot)) begin
          $display("FAIL: slot %0d was not released in the cycle after its last chunk", slot);
          errors++;
        end
      for (int slot = 0; slot < 128; slot++)
        release_due[slot] = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        if (chunk_taken[lane] && chunk_last[lane])
          release_due[chunk_tag[lane*7 +: 7]] = 1'b1;
    end
  end

  // Run all tiles through with one ready pattern
  task automatic run(string name, int ready, int gap);
    int expected_beats;
    int cycles;
    int start_transfers;
    ready_percent = ready;
    gap_percent = gap;
    reset = 1'b1;
    header_valid = '0;
    chunk_valid = '0;
    header_data = '0;
    chunk_data = '0;
    chunk_last = '0;
    chunk_bits = '0;
    chunk_tag = '0;
    code_ready = 1'b0;
    held_valid = 1'b0;
    make_tiles();
    expected_beats = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      header_next[lane] = 0;
      chunk_tile[lane] = 0;
      chunk_next[lane] = 1;
      for (int tile = 0; tile < TILES_PER_LANE; tile++)
        expected_beats += 1 + tile_chunks[lane][tile];
    end
    for (int slot = 0; slot < 128; slot++) begin
      received[slot] = 0;
      release_due[slot] = 1'b0;
    end
    releases = 0;
    repeat (4) @(posedge clk);
    #1;
    reset = 1'b0;
    start_transfers = transfers;
    cycles = 0;
    while (transfers - start_transfers < expected_beats && cycles < 100000) begin
      @(posedge clk);
      cycles++;
    end
    repeat (10) @(posedge clk);
    if (transfers - start_transfers != expected_beats) begin
      $display("FAIL: %s, %0d of %0d beats arrived", name, transfers - start_transfers, expected_beats);
      errors++;
    end
    if (releases != LANES * TILES_PER_LANE) begin
      $display("FAIL: %s, %0d releases for %0d tiles", name, releases, LANES * TILES_PER_LANE);
      errors++;
    end
    $display("  %-8s %0d beats in %0d cycles, %0.2f a cycle", name, expected_beats, cycles,
             real'(expected_beats) / cycles);
    if (ready == 100 && gap == 0 && real'(expected_beats) / cycles < 0.95) begin
      $display("FAIL: %s, the east port was idle too often", name);
      errors++;
    end
  endtask

  initial begin
    errors = 0;
    transfers = 0;
    $display("merger_tb: start");
    run("full", 100, 0);
    run("random", 60, 30);
    run("stalled", 15, 10);
    run("gaps", 90, 85);
    if (errors == 0) begin
      $display("merger_tb: PASS");
      $finish;
    end else begin
      $display("merger_tb: FAIL, %0d errors", errors);
      $fatal(1, "merger_tb failed");
    end
  end

endmodule
