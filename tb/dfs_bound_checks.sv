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
