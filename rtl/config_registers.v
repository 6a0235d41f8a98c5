// Configuration registers

module config_registers (
  input              clk,
  input              reset,
  input              scan_enable,
  input              beat_valid,
  input      [15:0]  beat_header,
  input      [63:0]  beat_data,
  output reg [60:0]  beamlet_enable,
  output reg [7:0]   scan_pitch,
  output reg [5:0]   coder_limit,
  output reg [5:0]   coder_reset,
  output     [975:0] origin_x,
  output     [975:0] origin_y
);

  localparam BEAMLETS = 61;

  reg  [31:0] origin_staged;
  reg  [7:0]  scan_pitch_pending;

  wire        config_beat;
  wire        frame_beat;
  wire [7:0]  address;
  wire        limit_low;
  wire        limit_high;
  wire        reset_low;
  wire        reset_high;
  wire [5:0]  limit_clamped;
  wire [5:0]  reset_clamped;

  assign config_beat = beat_valid & beat_header[15];
  assign frame_beat = beat_valid & ~beat_header[15] & beat_header[14];
  assign address = beat_header[7:0];

  // Clamp the coder limits
  // From release 1.1 a value below its range is stored as the lower bound,
  // and a value above it as 32.
  assign limit_low = beat_data[5:0] < 6'd16;
  assign reset_low = beat_data[13:8] < 6'd4;
  assign limit_high = beat_data[5:0] > 6'd32;
  assign reset_high = beat_data[13:8] > 6'd32;
  assign limit_clamped = limit_low ? 6'd16 : limit_high ? 6'd32 : beat_data[5:0];
  assign reset_clamped = reset_low ? 6'd4 : reset_high ? 6'd32 : beat_data[13:8];

  // Write the common registers
  // A SCAN_PITCH write goes into the pending register, and the pitch in
  // force takes the pending value at the next frame-start beat, so that the
  // next frame's pitch can be written during the current frame.
  always @(posedge clk) begin
    if (reset) begin
      beamlet_enable <= {BEAMLETS{1'b1}};
      scan_pitch_pending <= 8'd0;
      scan_pitch <= 8'd0;
      coder_limit <= 6'd32;
      coder_reset <= 6'd32;
    end else begin
      if (config_beat) begin
        if (address == 8'h00)
          beamlet_enable <= beat_data[60:0];
        if (address == 8'h01)
          scan_pitch_pending <= beat_data[7:0];
        if (address == 8'h02) begin
          coder_limit <= limit_clamped;
          coder_reset <= reset_clamped;
        end
      end
      if (frame_beat)
        scan_pitch <= scan_pitch_pending;
    end
  end

  // Stage the origin value
  // An origin is written one edge after its beat, to let each origin's
  // clock gate take its enable straight from a flop. The address generator
  // reads the origins one edge late as well, so the next beat still sees
  // the new value. A reset writes 0 through the same stage.
  always @(posedge clk) begin
    origin_staged <= reset ? 32'd0 : beat_data[31:0];
  end

  // Write the beamlet origins
  genvar b;
  generate
    for (b = 0; b < BEAMLETS; b = b + 1) begin : gen_origin
      reg         hold;
      reg  [15:0] x_value;
      reg  [15:0] y_value;
      wire        origin_clock;

      // Open the gate for a write or a reset
      // The flop keeps the inverse of the gate enable, so that its QN
      // drives the enable pin with no inverter.
      always @(posedge clk) begin
        hold <= ~(reset | (config_beat & (address == 8'h40 + b)));
      end

      clock_gate u_origin_gate (
        .clk         (clk),
        .enable      (~hold),
        .test_enable (scan_enable),
        .clk_gated   (origin_clock)
      );

      always @(posedge origin_clock) begin
        x_value <= origin_staged[15:0];
        y_value <= origin_staged[31:16];
      end

      assign origin_x[16*b +: 16] = x_value;
      assign origin_y[16*b +: 16] = y_value;
    end
  endgenerate

endmodule
