// Lane context and prediction stage

module lane_context (
  input            clk,
  input            reset,
  input            pixel_valid,
  input            pixel_parity,
  input            pixel_last,
  input      [7:0] pixel_value,
  input      [7:0] pixel_left,
  input      [7:0] pixel_above,
  input      [7:0] pixel_above_left,
  input      [7:0] pixel_above_right,
  input            update_valid,
  input            update_parity,
  input      [7:0] update_context,
  input            loop_valid,
  input            loop_parity,
  input      [7:0] loop_context,
  output           read_enable,
  output     [6:0] lookup_word,
  output reg       context_valid,
  output reg       context_parity,
  output reg       context_last,
  output reg [7:0] context_index,
  output reg [7:0] context_pixel,
  output reg [7:0] context_prediction,
  output reg [7:0] context_difference,
  output reg [2:0] context_match
);

  // Form the gradients
  wire [8:0] gradient_1 = {1'b0, pixel_above_right} - {1'b0, pixel_above};
  wire [8:0] gradient_2 = {1'b0, pixel_above} - {1'b0, pixel_above_left};
  wire [8:0] gradient_3 = {1'b0, pixel_above_left} - {1'b0, pixel_left};

  // Quantize to eight and four levels
  function [2:0] quantize8;
    input [8:0] gradient;
    reg signed [8:0] value;
    begin
      value = gradient;
      if (value <= -9'sd21)
        quantize8 = 3'd0;
      else if (value <= -9'sd7)
        quantize8 = 3'd1;
      else if (value <= -9'sd3)
        quantize8 = 3'd2;
      else if (value <= 9'sd0)
        quantize8 = 3'd3;
      else if (value <= 9'sd2)
        quantize8 = 3'd4;
      else if (value <= 9'sd6)
        quantize8 = 3'd5;
      else if (value <= 9'sd20)
        quantize8 = 3'd6;
      else
        quantize8 = 3'd7;
    end
  endfunction

  function [1:0] quantize4;
    input [8:0] gradient;
    reg signed [8:0] value;
    begin
      value = gradient;
      if (value <= -9'sd3)
        quantize4 = 2'd0;
      else if (value <= 9'sd0)
        quantize4 = 2'd1;
      else if (value <= 9'sd2)
        quantize4 = 2'd2;
      else
        quantize4 = 2'd3;
    end
  endfunction

  wire [7:0] next_context = {quantize8(gradient_1), quantize8(gradient_2), quantize4(gradient_3)};

  // Predict from the median edge
  wire left_above_low = pixel_left < pixel_above;
  wire [7:0] smaller = left_above_low ? pixel_left : pixel_above;
  wire [7:0] larger = left_above_low ? pixel_above : pixel_left;
  wire [7:0] planar = pixel_left + pixel_above - pixel_above_left;

  wire [7:0] prediction = (pixel_above_left >= larger)  ? smaller :
                          (pixel_above_left <= smaller) ? larger :
                          planar;

  // Read the statistics word of the context pair
  assign read_enable = pixel_valid;
  assign lookup_word = next_context[7:1];

  // Compare with the pixels one to three ahead, keeping the nearer of two and three
  wire match_1 = context_valid & (context_parity == pixel_parity) & (context_index == next_context);
  wire match_2 = update_valid & (update_parity == pixel_parity) & (update_context == next_context);
  wire match_3 = loop_valid & (loop_parity == pixel_parity) & (loop_context == next_context);

  // Register the stage output
  always @(posedge clk) begin
    if (reset)
      context_valid <= 1'b0;
    else
      context_valid <= pixel_valid;
  end

  always @(posedge clk) begin
    context_parity <= pixel_parity;
    context_last <= pixel_last;
    context_index <= next_context;
    context_pixel <= pixel_value;
    context_prediction <= prediction;
    context_difference <= pixel_value - prediction;
    context_match <= {match_3 & ~match_2, match_2, match_1};
  end

endmodule
