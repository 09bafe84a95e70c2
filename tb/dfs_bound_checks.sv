`timescale 1ns/1ps

// GATED CLOCK EDGES
// Every gated clock must rise with clk, and aclk rises with clk too. A gate that runs on an
// inverted clock loads its registers half a cycle early, which no port shows.
module dfs_gated_clock_check (
  input logic gated_clk
);

  initial dfs_tb.gated_clocks++;

  always @(posedge gated_clk)
    if (dfs_tb.monitors_on) begin
      dfs_tb.gated_clock_rises++;
      if ($realtime != dfs_tb.clk_rise_time)
        dfs_tb.report($sformatf("%m: gated clock rose %0.3f ns after the rising edge of clk",
                                $realtime - dfs_tb.clk_rise_time));
    end

endmodule

bind dfs_clock_gate dfs_gated_clock_check u_gated_clock_check (.gated_clk(gated_clk));

// TICK MOVER
// Writes the merger's tick registers between two rising edges of clk.
module dfs_tick_mover (
  input logic        clk,
  input logic [31:0] tick0,
  input logic [31:0] tick1
);

  initial dfs_tb.tick_move_present = 1'b1;

  always @(negedge clk)
    if (dfs_tb.tick_move_armed) begin
      if (!dfs_tb.tick_moved[0] && tick0 == dfs_tb.tick_move_at) begin
        dfs_merger.g_tick[0].tick_n = ~dfs_tb.tick_move_to;
        dfs_tb.tick_moved[0] = 1'b1;
      end
      if (!dfs_tb.tick_moved[1] && tick1 == dfs_tb.tick_move_at) begin
        dfs_merger.g_tick[1].tick_n = ~dfs_tb.tick_move_to;
        dfs_tb.tick_moved[1] = 1'b1;
      end
    end

endmodule

bind dfs_merger dfs_tick_mover u_tick_mover (.clk(clk), .tick0(tick0), .tick1(tick1));

// MERGER JOINS AND RECORD SLOTS
// A decision reaches at most two open entries, since the merger joins just one into the other. A
// join moves every younger record of its stream down one slot, and a record in the ring cannot
// move, so the entry joined away must lie above every slot of its stream that has been written
// and not yet passed by the ready pointer. Slots count from the write pointer, modulo 256.
module dfs_join_check (
  input logic             clk,
  input logic             reset,
  input logic [15:0]      hit,
  input logic [15:0]      absorbed,
  input logic [15:0]      upd_absorbed,
  input logic             upd_stream,
  input logic [15:0][7:0] entry_slot,
  input logic [1:0]       restart_stream,
  input logic [1:0][8:0]  committed,
  input logic [8:0]       ready_pointer0,
  input logic [8:0]       ready_pointer1,
  input logic             record_write_valid,
  input logic             record_write_stream,
  input logic [7:0]       record_write_slot,
  input logic [15:0]      buffer_valid,
  input logic             div_holding,
  input logic             div_shift,
  input logic             div_done,
  input logic             div_release
);

  bit              written [2][256];      // written and not yet passed by the ready pointer
  logic [1:0][8:0] passed;                // ready pointer as last seen
  logic [1:0][8:0] pointer;
  logic [7:0]      joined_slot;
  logic [7:0]      pointer_slot;
  logic [7:0]      joined_distance;
  logic [7:0]      write_distance;
  logic [8:0]      write_span;
  bit              behind;
  int              moved;                 // first written slot at or above the joined one, or -1
  logic [15:0]     buffer_moved;
  longint          joins = 0;
  longint          joins_behind_written = 0;
  longint          buffer_moves = 0;
  longint          divider_moves = 0;
  longint          held_cycles = 0;

  assign pointer = {ready_pointer1, ready_pointer0};

  always_comb begin
    joined_slot = '0;
    for (int e = 0; e < 16; e++)
      if (upd_absorbed[e]) joined_slot |= entry_slot[e];
  end

  for (genvar b = 0; b < 16; b++) begin : g_buffer_moved
    assign buffer_moved[b] = buffer_valid[b] & |(dfs_merger.g_buffer[b].ahead & upd_absorbed);
  end

  always @(posedge clk)
    if (reset) begin
      foreach (written[s, slot]) written[s][slot] = 1'b0;
      passed = '0;
    end else begin
      // Slots passed by the pointer
      // Cleared before the checks, since the distances below count from the pointer of this cycle.
      for (int s = 0; s < 2; s++)
        while (passed[s] != pointer[s]) begin
          written[s][passed[s][7:0]] = 1'b0;
          passed[s] += 9'd1;
        end

      // Decisions and joins
      if (dfs_tb.monitors_on) begin
        if ($countones(hit) > 2)
          dfs_tb.report($sformatf("%m: a decision reaches %0d entries (hit 0x%04h)", $countones(hit), hit));
        if (absorbed != '0) joins++;
      end

      if (upd_absorbed != '0) begin
        pointer_slot    = pointer[upd_stream][7:0];
        joined_distance = joined_slot - pointer_slot;
        behind = 1'b0;
        moved  = -1;
        for (int slot = 0; slot < 256; slot++)
          if (written[upd_stream][slot]) begin
            behind = 1'b1;
            if (moved < 0 && 8'(slot) - pointer_slot >= joined_distance) moved = slot;
          end
        if (dfs_tb.monitors_on) begin
          if (moved >= 0)
            dfs_tb.report($sformatf("%m: rx%0d entry at slot %0d joined away after slot %0d was written (write pointer %0d)",
                                    upd_stream, joined_slot, moved, pointer[upd_stream]));
          if (behind) joins_behind_written++;
          if (buffer_moved != '0) buffer_moves++;
          if (div_holding && div_shift) divider_moves++;
        end
      end

      if (dfs_tb.monitors_on && div_done && !div_release) held_cycles++;

      // Record writes
      if (record_write_valid) begin
        write_distance = record_write_slot - pointer[record_write_stream][7:0];
        write_span     = committed[record_write_stream] - pointer[record_write_stream];
        if (dfs_tb.monitors_on) begin
          if (9'(write_distance) >= write_span)
            dfs_tb.report($sformatf("%m: rx%0d record written to slot %0d, outside write pointer %0d to record count %0d",
                                    record_write_stream, record_write_slot, pointer[record_write_stream],
                                    committed[record_write_stream]));
          if (written[record_write_stream][record_write_slot])
            dfs_tb.report($sformatf("%m: rx%0d slot %0d written twice before the write pointer passed it",
                                    record_write_stream, record_write_slot));
        end
        written[record_write_stream][record_write_slot] = 1'b1;
      end

      // A restart clears the ring and the pointer
      for (int s = 0; s < 2; s++)
        if (restart_stream[s]) begin
          foreach (written[s][slot]) written[s][slot] = 1'b0;
          passed[s] = '0;
        end
    end

  final begin
    $display("CHECK merger joins in the whole run: %0d", joins);
    $display("CHECK merger joins behind a written slot in the whole run: %0d", joins_behind_written);
    $display("CHECK merger joins that moved a buffered record in the whole run: %0d", buffer_moves);
    $display("CHECK merger joins that moved the divided record in the whole run: %0d", divider_moves);
    $display("CHECK merger cycles with a finished record held for a free buffer in the whole run: %0d", held_cycles);
  end

endmodule

bind dfs_merger dfs_join_check u_join_check (
  .clk                (clk),
  .reset              (reset),
  .hit                (hit),
  .absorbed           (absorbed),
  .upd_absorbed       (upd_absorbed),
  .upd_stream         (upd_stream),
  .entry_slot         (entry_slot),
  .restart_stream     (restart_stream),
  .committed          (committed),
  .ready_pointer0     (ready_pointer0),
  .ready_pointer1     (ready_pointer1),
  .record_write_valid (record_write_valid),
  .record_write_stream(record_write_stream),
  .record_write_slot  (record_write_slot),
  .buffer_valid       (buffer_valid),
  .div_holding        (div_holding),
  .div_shift          (div_shift),
  .div_done           (div_done),
  .div_release        (div_release)
);

// CONTEXT READS
module dfs_context_read_count (
  input logic clk,
  input logic read_enable
);

  initial dfs_tb.context_macro_present = 1'b1;

  always @(posedge clk)
    if (read_enable) dfs_tb.context_macro_reads++;

endmodule

bind dfs_context_ram dfs_context_read_count u_context_read_count (.clk(clk), .read_enable(read_enable));

// CONTEXT READ WAIT
// Counts from the cycle in which the core takes a CONTEXT read to its acknowledge, against the
// interface's bound, and reports a read that is still waiting when the bound has passed.
module dfs_context_wait_check (
  input logic clk,
  input logic reset,
  input logic start_context,
  input logic context_read_request,
  input logic context_read_ack
);

  localparam int WAIT_LIMIT = 58;   // core cycles

  bit     waiting = 1'b0;
  bit     late = 1'b0;
  int     wait_cycles = 0;
  int     longest = 0;
  longint answered = 0;

  always @(posedge clk)
    if (reset) begin
      waiting = 1'b0;
    end else begin
      if (waiting) wait_cycles++;
      if (waiting && wait_cycles > WAIT_LIMIT && !late) begin
        late = 1'b1;
        dfs_tb.report($sformatf("%m: CONTEXT read not answered %0d core cycles after the core took it",
                                WAIT_LIMIT));
      end
      if (waiting && context_read_request && context_read_ack) begin
        waiting = 1'b0;
        answered++;
        if (wait_cycles > longest) longest = wait_cycles;
      end
      if (start_context) begin
        waiting = 1'b1;
        late = 1'b0;
        wait_cycles = 0;
      end
    end

  final
    if (dfs_tb.bound_checks)
      $display("CHECK %s bound checks: %0d CONTEXT reads answered, longest wait %0d core cycles (bound %0d)",
               dfs_tb.test_name, answered, longest, WAIT_LIMIT);

endmodule

bind dfs_regs dfs_context_wait_check u_context_wait_check (
  .clk                 (clk),
  .reset               (reset),
  .start_context       (start_context),
  .context_read_request(context_read_request),
  .context_read_ack    (context_read_ack)
);

// CLOCK-GATING CELL
// Behavioural model of the kit's cell for runs outside sign-off, which brings its own.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enabled;

  always_latch
    if (!CLK) enabled = ENA | SE;

  assign GCLK = CLK & enabled;

endmodule
