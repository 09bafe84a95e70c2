// Maps the slots of one stream's record ring onto the rows of its records macro.
module dfs_slot_map (
  input  logic       clk,
  input  logic       reset,
  input  logic       test_enable,
  input  logic       join_valid,
  input  logic [7:0] join_slot,
  input  logic [7:0] join_top,
  input  logic [7:0] slot,
  output logic [7:0] row
);

  localparam int SLOTS = 256;

  logic [SLOTS-1:0][7:0] map;
  logic [SLOTS-1:0]      above_join;    // at or above the freed slot
  logic [SLOTS-1:0]      below_top;     // at or below the top slot
  logic [SLOTS-1:0]      rotating;

  assign row = map[slot];

  // A join frees join_slot. Every slot above it up to join_top takes the row of the slot above,
  // and join_top takes the freed row, which the caller looks up by driving slot with join_slot.
  // The range can wrap past slot 255.
  always_comb
    for (int s = 0; s < SLOTS; s++) begin
      above_join[s] = 8'(s) >= join_slot;
      below_top[s]  = 8'(s) <= join_top;
    end

  assign rotating = (join_slot <= join_top) ? above_join & below_top : above_join | below_top;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic slot_clk;

    dfs_clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (reset | (join_valid & rotating[s])),
      .test_enable(test_enable),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk)
      if (reset)                  map[s] <= 8'(s);
      else if (8'(s) == join_top) map[s] <= row;
      else                        map[s] <= map[(s + 1) % SLOTS];
  end

endmodule
