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
  logic [7:0]            lookup_slot;
  logic                  turn_valid;     // the map turns at the next edge
  logic [7:0]            turn_slot;
  logic [7:0]            turn_top;
  logic [7:0]            freed_row;
  logic                  turn_wraps;
  logic                  join_in_turn;   // the freed slot lies in the turn still to come
  logic [SLOTS-1:0]      above_slot;     // at or above the freed slot
  logic [SLOTS-1:0]      below_top;      // at or below the top slot
  logic [SLOTS-1:0]      turning;

  // A join frees join_slot. Every slot above it up to join_top takes the row of the slot above,
  // and join_top takes the freed row. The freed row is looked up in the cycle of the join and the
  // map turns at the end of the next one, so the lookup's fanout stays off the map's inputs. A
  // join that meets the turn of the one before looks up through that turn. The range can wrap
  // past slot 255.
  assign turn_wraps   = turn_slot > turn_top;
  assign join_in_turn = turn_valid & (turn_wraps ? (join_slot >= turn_slot) | (join_slot < turn_top)
                                                 : (join_slot >= turn_slot) & (join_slot < turn_top));
  assign lookup_slot  = join_valid ? join_slot + 8'(join_in_turn) : slot;
  assign row          = map[lookup_slot];

  always_ff @(posedge clk)
    if (reset) turn_valid <= 1'b0;
    else       turn_valid <= join_valid;

  always_ff @(posedge clk)
    if (join_valid) begin
      turn_slot <= join_slot;
      turn_top  <= join_top;
      freed_row <= row;
    end

  always_comb
    for (int s = 0; s < SLOTS; s++) begin
      above_slot[s] = 8'(s) >= turn_slot;
      below_top[s]  = 8'(s) <= turn_top;
    end

  assign turning = turn_wraps ? above_slot | below_top : above_slot & below_top;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic slot_clk;

    dfs_clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (reset | (turn_valid & turning[s])),
      .test_enable(test_enable),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk)
      if (reset)                  map[s] <= 8'(s);
      else if (8'(s) == turn_top) map[s] <= freed_row;
      else                        map[s] <= map[(s + 1) % SLOTS];
  end

endmodule
