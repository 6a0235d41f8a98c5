// Erinite-MRC top

module erinite #(
  parameter LANES = 7
) (
  input          clk_in,
  input          rst_in_n,
  input          pix_valid,
  input  [15:0]  pix_header,
  input  [63:0]  pix_data,
  input          clk_core,
  input          rst_core_n,
  output         code_valid,
  input          code_ready,
  output [127:0] code_data,
  output [6:0]   code_tag,
  output         code_header,
  output         code_last,
  output [6:0]   code_bits,
  input          clk_scan,
  input          test_mode,
  input          scan_en,
  input          test_capture_sel,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  genvar i;

  // Clock controllers
  wire clk_in_gated;
  wire clk_core_gated;

  clock_controller #(
    .CAPTURE_SELECT (0)
  ) u_clock_in_controller (
    .clk              (clk_in),
    .reset_n          (rst_in_n),
    .clk_scan         (clk_scan),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .test_capture_sel (test_capture_sel),
    .clk_out          (clk_in_gated)
  );

  clock_controller #(
    .CAPTURE_SELECT (1)
  ) u_clock_core_controller (
    .clk              (clk_core),
    .reset_n          (rst_core_n),
    .clk_scan         (clk_scan),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .test_capture_sel (test_capture_sel),
    .clk_out          (clk_core_gated)
  );

  // Reset synchronizers
  wire rst_in_sync;
  wire rst_core_sync;
  wire rst_core_at_in;
  wire rst_in_at_core;

  reset_synchronizer u_reset_in_sync (
    .clk     (clk_in_gated),
    .reset_n (rst_in_n),
    .reset   (rst_in_sync)
  );

  reset_synchronizer u_reset_core_sync (
    .clk     (clk_core_gated),
    .reset_n (rst_core_n),
    .reset   (rst_core_sync)
  );

  reset_synchronizer u_reset_core_at_in (
    .clk     (clk_in_gated),
    .reset_n (rst_core_n),
    .reset   (rst_core_at_in)
  );

  reset_synchronizer u_reset_in_at_core (
    .clk     (clk_core_gated),
    .reset_n (rst_in_n),
    .reset   (rst_in_at_core)
  );

  // Ingress FIFO
  wire [591:0] fifo_words;
  wire [3:0]   write_pointer_gray;
  wire         beat_valid;
  wire [15:0]  beat_header;
  wire [63:0]  beat_data;

  ingress_write u_ingress_write (
    .clk                (clk_in_gated),
    .reset_in           (rst_in_sync),
    .reset_core         (rst_core_at_in),
    .pix_valid          (pix_valid),
    .pix_header         (pix_header),
    .pix_data           (pix_data),
    .fifo_words         (fifo_words),
    .write_pointer_gray (write_pointer_gray)
  );

  ingress_read u_ingress_read (
    .clk                (clk_core_gated),
    .reset_core         (rst_core_sync),
    .reset_in           (rst_in_at_core),
    .fifo_words         (fifo_words),
    .write_pointer_gray (write_pointer_gray),
    .beat_valid         (beat_valid),
    .beat_header        (beat_header),
    .beat_data          (beat_data)
  );

  // Configuration
  wire [60:0]  beamlet_enable;
  wire [7:0]   scan_pitch;
  wire [5:0]   coder_limit;
  wire [5:0]   coder_reset;
  wire [975:0] origin_x;
  wire [975:0] origin_y;

  config_registers u_config_registers (
    .clk            (clk_core_gated),
    .reset          (rst_core_sync),
    .scan_enable    (scan_en),
    .beat_valid     (beat_valid),
    .beat_header    (beat_header),
    .beat_data      (beat_data),
    .beamlet_enable (beamlet_enable),
    .scan_pitch     (scan_pitch),
    .coder_limit    (coder_limit),
    .coder_reset    (coder_reset),
    .origin_x       (origin_x),
    .origin_y       (origin_y)
  );

  // Address generator
  wire [127:0] slot_held;
  wire         pixel_valid;
  wire         pixel_frame;
  wire [2:0]   pixel_group;
  wire         pixel_pingpong;
  wire [7:0]   pixel_position;
  wire [7:0]   pixel_write;
  wire [63:0]  pixel_data;
  wire         tile_start;
  wire [127:0] tile_origin_x;
  wire [127:0] tile_origin_y;
  wire [7:0]   tile_column;
  wire [11:0]  tile_row;
  wire [63:0]  tile_drops;
  wire [15:0]  tile_sequence;
  wire [5:0]   tile_limit;
  wire [5:0]   tile_reset;

  address_generator u_address_generator (
    .clk            (clk_core_gated),
    .reset          (rst_core_sync),
    .reset_in       (rst_in_at_core),
    .beat_valid     (beat_valid),
    .beat_header    (beat_header),
    .beat_data      (beat_data),
    .beamlet_enable (beamlet_enable),
    .scan_pitch     (scan_pitch),
    .coder_limit    (coder_limit),
    .coder_reset    (coder_reset),
    .origin_x       (origin_x),
    .origin_y       (origin_y),
    .slot_held      (slot_held),
    .pixel_valid    (pixel_valid),
    .pixel_frame    (pixel_frame),
    .pixel_group    (pixel_group),
    .pixel_pingpong (pixel_pingpong),
    .pixel_position (pixel_position),
    .pixel_write    (pixel_write),
    .pixel_data     (pixel_data),
    .tile_start     (tile_start),
    .tile_origin_x  (tile_origin_x),
    .tile_origin_y  (tile_origin_y),
    .tile_column    (tile_column),
    .tile_row       (tile_row),
    .tile_drops     (tile_drops),
    .tile_sequence  (tile_sequence),
    .tile_limit     (tile_limit),
    .tile_reset     (tile_reset)
  );

  // Scatter
  wire [31:0]   bank_write_enable;
  wire [223:0]  bank_write_address;
  wire [2047:0] bank_write_data;
  wire [2047:0] bank_write_mask;

  scatter u_scatter (
    .clk                (clk_core_gated),
    .reset              (rst_core_sync),
    .pixel_group        (pixel_group),
    .pixel_pingpong     (pixel_pingpong),
    .pixel_position     (pixel_position),
    .pixel_write        (pixel_write),
    .pixel_data         (pixel_data),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .bank_write_mask    (bank_write_mask)
  );

  // Tile tracker and dispatch
  wire              release_valid;
  wire [6:0]        release_slot;
  wire [127:0]      pick_grant;
  wire [127:0]      read_select;
  wire [127:0]      slot_pending;
  wire [15:0]       read_x;
  wire [15:0]       read_y;
  wire [7:0]        read_drops;
  wire [15:0]       read_sequence;
  wire [5:0]        read_limit;
  wire [5:0]        read_reset;
  wire [LANES-1:0]  lane_free;
  wire [LANES-1:0]  dispatch_valid;
  wire [6:0]        dispatch_slot;
  wire [5:0]        dispatch_beamlet;
  wire [15:0]       dispatch_sequence;
  wire [15:0]       dispatch_x;
  wire [15:0]       dispatch_y;
  wire [7:0]        dispatch_drops;
  wire [5:0]        dispatch_limit;
  wire [5:0]        dispatch_reset;

  tile_tracker u_tile_tracker (
    .clk            (clk_core_gated),
    .reset          (rst_core_sync),
    .scan_enable    (scan_en),
    .pixel_valid    (pixel_valid),
    .pixel_frame    (pixel_frame),
    .pixel_group    (pixel_group),
    .pixel_pingpong (pixel_pingpong),
    .pixel_write    (pixel_write),
    .tile_start     (tile_start),
    .tile_origin_x  (tile_origin_x),
    .tile_origin_y  (tile_origin_y),
    .tile_column    (tile_column),
    .tile_row       (tile_row),
    .tile_drops     (tile_drops),
    .tile_sequence  (tile_sequence),
    .tile_limit     (tile_limit),
    .tile_reset     (tile_reset),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .pick_grant     (pick_grant),
    .read_select    (read_select),
    .slot_held      (slot_held),
    .slot_pending   (slot_pending),
    .read_x         (read_x),
    .read_y         (read_y),
    .read_drops     (read_drops),
    .read_sequence  (read_sequence),
    .read_limit     (read_limit),
    .read_reset     (read_reset)
  );

  dispatcher #(
    .LANES (LANES)
  ) u_dispatcher (
    .clk               (clk_core_gated),
    .reset             (rst_core_sync),
    .slot_pending      (slot_pending),
    .lane_free         (lane_free),
    .read_x            (read_x),
    .read_y            (read_y),
    .read_drops        (read_drops),
    .read_sequence     (read_sequence),
    .read_limit        (read_limit),
    .read_reset        (read_reset),
    .pick_grant        (pick_grant),
    .read_select       (read_select),
    .dispatch_valid    (dispatch_valid),
    .dispatch_slot     (dispatch_slot),
    .dispatch_beamlet  (dispatch_beamlet),
    .dispatch_sequence (dispatch_sequence),
    .dispatch_x        (dispatch_x),
    .dispatch_y        (dispatch_y),
    .dispatch_drops    (dispatch_drops),
    .dispatch_limit    (dispatch_limit),
    .dispatch_reset    (dispatch_reset)
  );

  // Tile banks
  wire [31:0]   bank_read_enable;
  wire [223:0]  bank_read_address;
  wire [2047:0] bank_read_data;

  generate
    for (i = 0; i < 32; i = i + 1) begin : gen_bank
      ram_1r1w_128x64 u_bank (
        .clk           (clk_core_gated),
        .read_enable   (bank_read_enable[i]),
        .read_address  (bank_read_address[i*7 +: 7]),
        .read_data     (bank_read_data[i*64 +: 64]),
        .write_enable  (bank_write_enable[i]),
        .write_address (bank_write_address[i*7 +: 7]),
        .write_data    (bank_write_data[i*64 +: 64]),
        .write_mask    (bank_write_mask[i*64 +: 64])
      );
    end
  endgenerate

  // Read crossbar
  wire [LANES-1:0]    fetch_valid;
  wire [LANES*5-1:0]  fetch_bank;
  wire [LANES*7-1:0]  fetch_address;
  wire [LANES-1:0]    fetch_grant;
  wire [LANES-1:0]    word_valid;
  wire [LANES*64-1:0] word_data;

  read_crossbar #(
    .LANES (LANES)
  ) u_read_crossbar (
    .clk               (clk_core_gated),
    .reset             (rst_core_sync),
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

  // Compressor lanes
  wire [LANES-1:0]     header_valid;
  wire [LANES*128-1:0] header_data;
  wire [LANES-1:0]     header_taken;
  wire [LANES-1:0]     chunk_valid;
  wire [LANES*128-1:0] chunk_data;
  wire [LANES-1:0]     chunk_last;
  wire [LANES*7-1:0]   chunk_bits;
  wire [LANES*7-1:0]   chunk_tag;
  wire [LANES-1:0]     chunk_taken;

  generate
    for (i = 0; i < LANES; i = i + 1) begin : gen_lane
      lane u_lane (
        .clk               (clk_core_gated),
        .reset             (rst_core_sync),
        .lane_free         (lane_free[i]),
        .dispatch_valid    (dispatch_valid[i]),
        .dispatch_slot     (dispatch_slot),
        .dispatch_beamlet  (dispatch_beamlet),
        .dispatch_sequence (dispatch_sequence),
        .dispatch_x        (dispatch_x),
        .dispatch_y        (dispatch_y),
        .dispatch_drops    (dispatch_drops),
        .dispatch_limit    (dispatch_limit),
        .dispatch_reset    (dispatch_reset),
        .fetch_valid       (fetch_valid[i]),
        .fetch_bank        (fetch_bank[i*5 +: 5]),
        .fetch_address     (fetch_address[i*7 +: 7]),
        .fetch_grant       (fetch_grant[i]),
        .word_valid        (word_valid[i]),
        .word_data         (word_data[i*64 +: 64]),
        .header_valid      (header_valid[i]),
        .header_data       (header_data[i*128 +: 128]),
        .header_taken      (header_taken[i]),
        .chunk_valid       (chunk_valid[i]),
        .chunk_data        (chunk_data[i*128 +: 128]),
        .chunk_last        (chunk_last[i]),
        .chunk_bits        (chunk_bits[i*7 +: 7]),
        .chunk_tag         (chunk_tag[i*7 +: 7]),
        .chunk_taken       (chunk_taken[i])
      );
    end
  endgenerate

  // Merger and east port
  merger #(
    .LANES (LANES)
  ) u_merger (
    .clk           (clk_core_gated),
    .reset         (rst_core_sync),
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

  // Drive the scan outputs low. The layout flow stitches the chains and
  // gates scan_out with scan_en.
  assign scan_out = 16'd0;

endmodule
