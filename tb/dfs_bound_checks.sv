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

// MERGER JOINS
// A decision reaches at most two open entries, since the merger joins just one into the other,
// and an entry that holds a slot is never the one joined away.
module dfs_join_check (
  input logic        clk,
  input logic        reset,
  input logic [15:0] hit,
  input logic [15:0] absorbed,
  input logic [15:0] entry_fixed
);

  longint joins = 0;

  always @(posedge clk)
    if (dfs_tb.monitors_on && !reset) begin
      if ($countones(hit) > 2)
        dfs_tb.report($sformatf("%m: a decision reaches %0d entries (hit 0x%04h)", $countones(hit), hit));
      if ((absorbed & entry_fixed) != '0)
        dfs_tb.report($sformatf("%m: entry with a slot joined away (absorbed 0x%04h)", absorbed));
      if (absorbed != '0) joins++;
    end

  final $display("CHECK merger joins in the whole run: %0d", joins);

endmodule

bind dfs_merger dfs_join_check u_join_check (
  .clk(clk), .reset(reset), .hit(hit), .absorbed(absorbed), .entry_fixed(entry_fixed)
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
