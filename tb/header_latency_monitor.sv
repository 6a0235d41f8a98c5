// Header latency from the ingress FIFO

module header_latency_monitor #(
  parameter LANES = 7
) (
  input             clk,
  input             reset,
  input             pop,
  input             pixel_valid,
  input [2:0]       pixel_group,
  input             pixel_pingpong,
  input [7:0]       pixel_position,
  input [7:0]       pixel_write,
  input [127:0]     slot_pending,
  input [LANES-1:0] lane_free,
  input             code_valid,
  input             code_ready,
  input             code_header,
  input [6:0]       code_tag,
  input [127:0]     code_data
);

  localparam int SLOTS = 128;

  longint cycle = 0;

  // Pops and port state of the last two cycles
  // A popped beat reaches the address generator's output two edges later, so the
  // monitor learns which pop was a tile's last pixel only then.
  bit     pop_seen [2];
  longint pop_cycle [2];
  bit     pending_seen [2];
  bit     lane_seen [2];
  bit     port_seen [2];

  // Open tiles, one per slot
  bit     slot_open [SLOTS];
  longint slot_pop [SLOTS];
  bit     slot_lane_free [SLOTS];
  bit     slot_pending_other [SLOTS];
  bit     slot_port_busy [SLOTS];

  int     unpaired = 0;

  always @(posedge clk) begin
    bit header_moves;
    header_moves = code_valid === 1'b1 && code_ready === 1'b1 && code_header === 1'b1;

    if (reset) begin
      for (int s = 0; s < SLOTS; s++)
        slot_open[s] = 1'b0;
      pop_seen[0] = 1'b0;
      pop_seen[1] = 1'b0;
    end else begin

      // Mark the open tiles that meet another tile or a busy port
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_open[s]) begin
          if ((slot_pending & ~(128'd1 << s)) != 128'd0)
            slot_pending_other[s] = 1'b1;
          if (code_ready !== 1'b1 || (code_valid === 1'b1 && !(header_moves && code_tag == s)))
            slot_port_busy[s] = 1'b1;
        end
      end

      // Open the tiles whose last pixel left the FIFO two cycles ago
      if (pixel_valid && pixel_position == 8'd255 && pixel_write != 8'd0) begin
        if (!pop_seen[1]) begin
          $display("latency_fifo: ERROR, a last pixel at cycle %0d follows no pop", cycle);
          unpaired++;
        end
        for (int i = 0; i < 8; i++) begin
          int s;
          s = {pixel_group, i[2:0], pixel_pingpong};
          if (pixel_write[i]) begin
            if (slot_open[s]) begin
              $display("latency_fifo: ERROR, slot %0d completes again before its header", s);
              unpaired++;
            end
            slot_open[s] = 1'b1;
            slot_pop[s] = pop_cycle[1];
            slot_lane_free[s] = lane_seen[1];
            slot_pending_other[s] = pending_seen[1] | pending_seen[0] | ((slot_pending & ~(128'd1 << s)) != 128'd0);
            slot_port_busy[s] = port_seen[1] | port_seen[0] | code_ready !== 1'b1 | code_valid === 1'b1;
          end
        end
      end

      // Pair each header with its slot's last pop
      if (header_moves) begin
        int s;
        s = int'(code_tag);
        if (!slot_open[s]) begin
          $display("latency_fifo: ERROR, header on slot %0d at cycle %0d with no last pixel popped", s, cycle);
          unpaired++;
        end else begin
          string state;
          if (slot_pending_other[s])
            state = "contended, other tile pending";
          else if (!slot_lane_free[s])
            state = "contended, no lane free";
          else if (slot_port_busy[s])
            state = "contended, east port busy";
          else
            state = "uncontended";
          if (int'(code_data[13:8]) != s / 2)
            $display("latency_fifo: ERROR, header of slot %0d names beamlet %0d", s, code_data[13:8]);
          $display("latency_fifo: tile slot %0d beamlet %0d sequence %0d, popped at cycle %0d, header at cycle %0d, %0d cycles, %s",
                   s, code_data[13:8], code_data[31:16], slot_pop[s], cycle, cycle - slot_pop[s], state);
          slot_open[s] = 1'b0;
        end
      end

      // Shift the history
      pop_seen[1] = pop_seen[0];
      pop_cycle[1] = pop_cycle[0];
      pending_seen[1] = pending_seen[0];
      lane_seen[1] = lane_seen[0];
      port_seen[1] = port_seen[0];
      pop_seen[0] = pop === 1'b1;
      pop_cycle[0] = cycle;
      pending_seen[0] = slot_pending != 128'd0;
      lane_seen[0] = lane_free != {LANES{1'b0}};
      port_seen[0] = code_ready !== 1'b1 || code_valid === 1'b1;
    end
    cycle++;
  end

  // Summarize at the end of the run
  final begin
    int open;
    open = 0;
    for (int s = 0; s < SLOTS; s++)
      open += int'(slot_open[s]);
    $display("latency_fifo: %0d tiles still without a header, %0d unpaired events", open, unpaired);
  end

endmodule

bind erinite header_latency_monitor #(
  .LANES (LANES)
) u_header_latency_monitor (
  .clk            (clk_core_gated),
  .reset          (rst_core_sync),
  .pop            (u_ingress_read.not_empty & ~u_ingress_read.reset_core & ~u_ingress_read.reset_in),
  .pixel_valid    (pixel_valid),
  .pixel_group    (pixel_group),
  .pixel_pingpong (pixel_pingpong),
  .pixel_position (pixel_position),
  .pixel_write    (pixel_write),
  .slot_pending   (slot_pending),
  .lane_free      (lane_free),
  .code_valid     (code_valid),
  .code_ready     (code_ready),
  .code_header    (code_header),
  .code_tag       (code_tag),
  .code_data      (code_data)
);
