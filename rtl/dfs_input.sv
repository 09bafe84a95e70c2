// Sample ports, sample FIFOs and frame scheduler of the filter bank.
module dfs_input #(
  parameter  int TAPS        = dfs_taps_pkg::TAPS_GENERATED,
  localparam int COUNT_WIDTH = $clog2(2 * TAPS + 1)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,
  input  logic [1:0]             cfg_stream_enable,
  input  logic                   rx0_valid,
  input  logic [11:0]            rx0_i,
  input  logic [11:0]            rx0_q,
  input  logic                   rx1_valid,
  input  logic [11:0]            rx1_i,
  input  logic [11:0]            rx1_q,
  input  logic                   bank_hold,          // a context readback waits for a free cycle
  output logic [1:0]             sample_drop,
  output logic                   pop_valid,
  output logic                   pop_stream,
  output logic [4:0]             pop_index,          // sample count t mod 32
  output logic [23:0]            pop_sample,         // {q, i}
  output logic                   slot_valid,
  output logic                   slot_stream,
  output logic [3:0]             slot_index,
  output logic [1:0]             slot_frame_phase,   // frame count mod 4
  output logic [COUNT_WIDTH-1:0] slot_frame_count    // saturates at 2 * TAPS
);

  localparam int FIFO_DEPTH    = 16;
  localparam int FRAME_SAMPLES = 8;
  localparam int LAST_SLOT     = 15;
  localparam int FRAME_LIMIT   = 2 * TAPS;
  localparam int POPPED_LIMIT  = 3;
  // Each stream has at most POPPED_LIMIT frames in the history and two in its FIFO
  // that the bank has not started.
  localparam int READY_DEPTH   = 2 * (POPPED_LIMIT + FIFO_DEPTH / FRAME_SAMPLES);
  localparam int WAITING_WIDTH = $clog2(READY_DEPTH + 1);

  // PORT REGISTERS
  logic [1:0]       port_valid;
  logic [1:0][23:0] port_sample;
  logic [1:0]       stream_enable;

  // A disabled stream is held empty with its counts at zero, so every rising enable, and an
  // enable that is already set when the reset ends, restarts the stream.
  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid    <= '0;
      stream_enable <= '0;
    end else begin
      port_valid    <= {rx1_valid, rx0_valid};
      stream_enable <= cfg_stream_enable;
    end
    port_sample <= {rx1_q, rx1_i, rx0_q, rx0_i};
  end

  // SAMPLE FIFOS
  logic [1:0][4:0]                  write_count;   // samples taken, mod 32
  logic [1:0][4:0]                  read_count;    // samples popped, mod 32
  logic [1:0][4:0]                  occupancy;
  logic [1:0]                       full;
  logic [1:0]                       take;
  logic [1:0][FIFO_DEPTH-1:0][23:0] entry_value;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      occupancy[s] = write_count[s] - read_count[s];
      full[s]      = occupancy[s] == 5'(FIFO_DEPTH);
      take[s]      = port_valid[s] & stream_enable[s] & ~full[s];
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_fifo
    for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
      logic        entry_clock;
      logic [23:0] entry;

      dfs_clock_gate u_gate (
        .clk        (clk),
        .enable     (take[s] && write_count[s][3:0] == 4'(e)),
        .test_enable(test_enable),
        .gated_clk  (entry_clock)
      );

      always_ff @(posedge entry_clock) entry <= port_sample[s];

      assign entry_value[s][e] = entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) sample_drop <= '0;
    else       sample_drop <= port_valid & stream_enable & full;
  end

  // POP TO THE HISTORY
  // Sample t of frame f = t / 8 replaces the history word of time t - 32, which frame f - 3
  // reads for the last time. A stream therefore pops only while fewer than POPPED_LIMIT of its
  // fully popped frames are not yet done. A frame counts as done when its last slot is issued,
  // two edges before that read reaches the macros and three edges before the earliest macro
  // write of a pop decided in the same cycle.
  // A stream that restarts while a frame of its previous run is still being read holds its
  // pops until that frame ends, since the new samples reuse the same addresses.
  logic [1:0][1:0] popped_frames;   // popped in full, not yet done
  logic [1:0]      pop_ready;
  logic [1:0]      pop_grant;
  logic            pop_pick;
  logic            stale_frame;     // current frame belongs to a run that has ended
  logic [READY_DEPTH-1:0] ready_order;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      pop_ready[s] = stream_enable[s] && occupancy[s] != '0
                     && popped_frames[s] != 2'(POPPED_LIMIT)
                     && !(slot_valid && stale_frame && slot_stream == 1'(s));
    end

    // The stream with fewer popped frames in hand goes first, and on a tie the stream of the
    // oldest waiting frame.
    if (pop_ready == 2'b11) begin
      pop_pick = popped_frames[1] < popped_frames[0]
                 || (popped_frames[1] == popped_frames[0] && ready_order[0]);
    end else begin
      pop_pick = pop_ready[1];
    end
    pop_grant = pop_ready & (pop_pick ? 2'b10 : 2'b01);
  end

  logic [4:0]                       pop_count;
  logic [FIFO_DEPTH-1:0][23:0]      pop_entries;

  assign pop_count   = pop_pick ? read_count[1] : read_count[0];
  assign pop_entries = pop_pick ? entry_value[1] : entry_value[0];

  always_ff @(posedge clk) begin
    if (reset) pop_valid <= 1'b0;
    else       pop_valid <= |pop_grant;
    pop_stream <= pop_pick;
    pop_index  <= pop_count;
    pop_sample <= pop_entries[pop_count[3:0]];
  end

  // FRAME EVENTS
  logic [1:0]                  frame_taken;
  logic [1:0]                  frame_popped;
  logic [1:0]                  frame_done;
  logic [1:0]                  frame_start;
  logic [1:0][2:0]             ready_frames;   // ready, not yet started
  logic [1:0][1:0]             frame_phase;
  logic [1:0][COUNT_WIDTH-1:0] frame_count;
  logic                        head;
  logic                        bank_start;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      frame_taken[s]  = take[s] && 3'(write_count[s]) == 3'(FRAME_SAMPLES - 1);
      frame_popped[s] = pop_grant[s] && 3'(read_count[s]) == 3'(FRAME_SAMPLES - 1);
      frame_done[s]   = slot_valid && !stale_frame && slot_stream == 1'(s)
                        && slot_index == 4'(LAST_SLOT - 1);
      frame_start[s]  = bank_start && head == 1'(s);
    end
  end

  // STREAM COUNTS
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (reset || !stream_enable[s]) begin
        write_count[s]   <= '0;
        read_count[s]    <= '0;
        popped_frames[s] <= '0;
        ready_frames[s]  <= '0;
        frame_phase[s]   <= '0;
        frame_count[s]   <= '0;
      end else begin
        write_count[s]   <= write_count[s] + 5'(take[s]);
        read_count[s]    <= read_count[s] + 5'(pop_grant[s]);
        popped_frames[s] <= popped_frames[s] + 2'(frame_popped[s]) - 2'(frame_done[s]);
        ready_frames[s]  <= ready_frames[s] + 3'(frame_taken[s]) - 3'(frame_start[s]);
        if (frame_start[s]) begin
          frame_phase[s] <= frame_phase[s] + 2'd1;
          if (frame_count[s] != COUNT_WIDTH'(FRAME_LIMIT)) frame_count[s] <= frame_count[s] + 1'b1;
        end
      end
    end
  end

  // READY ORDER
  // Bit j names the stream of the (j+1)-th oldest frame that is ready and not started. Frames
  // that become ready at one edge queue rx0 first. The frames of a disabled stream leave the
  // queue at once: every bit takes the other stream, whose frames then fill it in order.
  logic [READY_DEPTH-1:0]   order_next;
  logic [WAITING_WIDTH-1:0] waiting;

  always_comb begin
    waiting    = WAITING_WIDTH'(ready_frames[0]) + WAITING_WIDTH'(ready_frames[1]);
    order_next = ready_order;
    if (bank_start) begin
      order_next = ready_order >> 1;
      waiting    = waiting - 1'b1;
    end
    for (int j = 0; j < READY_DEPTH; j++) begin
      if (frame_taken[0] && waiting == WAITING_WIDTH'(j)) order_next[j] = 1'b0;
      if (frame_taken[1] && waiting + WAITING_WIDTH'(frame_taken[0]) == WAITING_WIDTH'(j)) begin
        order_next[j] = 1'b1;
      end
    end
    if (!stream_enable[0]) order_next = '1;
    if (!stream_enable[1]) order_next = '0;
  end

  always_ff @(posedge clk) begin
    if (reset) ready_order <= '0;
    else       ready_order <= order_next;
  end

  // BANK SLOTS
  // The next frame starts in the cycle of the last slot, so frames run back to back. The oldest
  // frame waits until its eight samples are in the history, and no later frame overtakes it.
  // While a context readback waits (bank_hold), the bank must leave one cycle without a slot,
  // which reaches the detector as a cycle without a power. Until that cycle has passed, the next
  // frame starts one cycle after the last slot instead of in it, so a readback costs at most one
  // bank cycle.
  logic hold_served;      // a cycle without a slot has passed under bank_hold
  logic hold_frame;

  always_ff @(posedge clk) begin
    if (reset || !bank_hold) hold_served <= 1'b0;
    else if (!slot_valid)    hold_served <= 1'b1;
  end

  assign hold_frame = bank_hold && !hold_served;
  assign head       = ready_order[0];
  assign bank_start = (!slot_valid || (slot_index == 4'(LAST_SLOT) && !hold_frame))
                      && stream_enable[head] && ready_frames[head] != '0
                      && popped_frames[head] != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid  <= 1'b0;
      slot_index  <= '0;
      stale_frame <= 1'b0;
    end else if (bank_start) begin
      slot_valid  <= 1'b1;
      slot_index  <= '0;
      stale_frame <= 1'b0;
    end else begin
      if (slot_index == 4'(LAST_SLOT)) slot_valid <= 1'b0;
      if (slot_valid) slot_index <= slot_index + 1'b1;
      if (slot_valid && !stream_enable[slot_stream]) stale_frame <= 1'b1;
    end
    if (bank_start) begin
      slot_stream      <= head;
      slot_frame_phase <= frame_phase[head];
      slot_frame_count <= frame_count[head];
    end
  end

endmodule
